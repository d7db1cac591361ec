# Hooks of the place-and-route tool

# Price global routes by the extraction rules
#
# With the rules read, the tool's estimates of global routes foretell
# extraction from the same tables that extraction reads, in place of the
# flow's values per um. It holds for the rest of the session.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}
