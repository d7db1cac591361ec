Runs
====

Each row is one run of the flow or of the bench that decided something. A
record of the run, with its cause and fix, is in the file named in the first
column. Slack figures are at the slow corner (ss, 100 C, 1.60 V) with 5% OCV,
10% on the SRAMs and the specified uncertainties. Before routing they use the
flow's estimated wires, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01-first-synthesis (in r02)
     - 3f12fcd
     - synthesis, CHOKE_POINTS 12
     - +0.02 (synthesis estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 34,926 cells
   * - r02-synthesis-choke-points
     - 3f12fcd
     - synthesis, CHOKE_POINTS 8 to 16
     - +0.007 at 15
     - 0
     - not timed
     - not routed
     - not routed
     - 38,012 cells at 15
   * - r03-placement
     - 4f43378
     - detailed placement, scan stitched
     - +0.312
     - 0
     - not timed
     - none in a trial global route
     - not routed
     - 0.486 mm2 of cells, 48.9% of the L
   * - r04-first-bench
     - 4f43378
     - RTL bench, 11 runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 0 of 11 runs passed
   * - r05-bench-mutants
     - cde1376
     - RTL bench, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 20 of 30 and 13 of 20 mutants caught
   * - r06-first-signoff
     - acf5f2a
     - routed, GDS, full sign-off
     - +0.896
     - 0
     - +0.124
     - none
     - routing check passed; the flow's own checker counted 50 markers
     - 0.508 mm2 of cells, 47.3% of the L
   * - r07-route-trials
     - 46a9230 on
     - routing trials, last one to GDS and full sign-off
     - +0.758 (sign-off)
     - 0
     - +0.125
     - 3,895 down to 0
     - routing and drc checks passed
     - 0.508 mm2 of cells
   * - r08-ports-routes-correlation
     - b436795 and 546ad76
     - trials to GDS, own checks, sign-off slack and electrical
     - +0.858 (sign-off)
     - 0
     - +0.115
     - 1 to 4, then 0
     - not run in the trials
     - 38,757 cells, 47.3% of the L routed
   * - r09-release-signoff
     - d8ba5a2
     - frozen RTL, routed, GDS, full sign-off with --record
     - +0.870
     - 0
     - +0.117
     - none
     - DRC, LVS and routing checks passed
     - 0.516 mm2 of cells, 47.3% of the L
   * - r11-views-read-back
     - 3eea2df
     - hand-off views of the r09 layout, read back as a chip top at the
       slow, typical and fast corners
     - +0.802 (flat views, slow)
     - 0
     - +0.114 (flat views, fast)
     - not routed again
     - not run
     - 0.516 mm2 of cells, as r09
   * - r12-notch-pin-markers
     - 3eea2df
     - router markers at the ringlet 1 pins read against the GDS
     - as r09
     - 0
     - as r09
     - none
     - 50 router markers at the notch edge, none a violation
     - as r09
   * - r10-rc-diagnosis
     - 026e40d
     - routed, long nets' estimated and extracted RC side by side
     - +0.802 (final stage)
     - 0
     - +0.115
     - none
     - 50 markers of the flow's own check
     - 0.516 mm2 of cells
   * - r13-share-drr-revision
     - f0ceccb
     - revised RTL through reviews, bench, synthesis and the final stage
     - +0.884 (final stage)
     - 0
     - +0.091
     - none
     - 50 markers of the flow's own check
     - 40,158 cells, 0.546 mm2
   * - r14-rc-attempts
     - 026e40d, then the revised RTL
     - trials to the final stage, RC correlation and stage margins
     - +0.869 (final stage, the flow now)
     - 0
     - +0.092
     - none
     - 50 markers of the flow's own check
     - 0.546 mm2 of cells
   * - r15-release-signoff
     - 301fa34
     - release 1.0: full sign-off with --record, own checks
     - +0.841
     - 0
     - +0.088
     - none
     - DRC, LVS and routing checks passed
     - 40,625 cells, 0.554 mm2, 48.1% of the L routed
   * - r16-views-release
     - 301fa34
     - hand-off views of release 1.0 read back as a chip top
     - +0.869 (flat views, slow)
     - 0
     - +0.092 (flat views, fast)
     - as r15
     - as r15
     - as r15
   * - r17-rate-set-bench
     - fc49ded
     - bench of the rate-set rule on the RTL of releases 1.0 and 1.1
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 12 of 12 runs pass on 1.1, ``+test=rate`` fails on 1.0
   * - r18-rate-set-eco
     - 762015f
     - rate-set ECO on release 1.0's routed block, trials with a frozen and
       goals sign-off
     - +0.871 (flow's timer)
     - 0
     - +0.092 (flow's timer)
     - none
     - 50 notch markers (r12), 0 antenna violations
     - 209 cells added, 0 moved, 448 nets rerouted
   * - r19-release-1.1-signoff
     - 2f5f835
     - release 1.1: release 1.0 rebuilt and signed off, then the ECO signed
       off with its frozen layout, both with --record, own checks
     - +0.841
     - 0
     - +0.088
     - none
     - DRC, LVS and routing checks passed on both
     - 209 cells added, 0 moved, 448 nets rerouted, 48.2% of the L routed
   * - r20-rate-rule-bench
     - 6c44d22
     - bench of the set rule at the deepest debt that the pins reach, and on
       ringlet 1 at ringlet 0's edges, on the RTL and on release 1.0's meter
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 12 of 12 runs pass; on release 1.0 the rate run fails, the new
       ringlet 1 phase on both ringlets
   * - r21-spare-trial
     - 3fb290b to a7ec5d2
     - spare clusters at placement, carried through routing
     - +0.617 routed (flow's timer), +0.662 without spares
     - 0
     - +0.091 routed (flow's timer)
     - none; 8 tracks with rows cut in the channels
     - 50 notch markers (r12)
     - 93 clusters, 982 spares, 2.47% of the synthesized cells
   * - r22-views-both-modes
     - a7ec5d2 (development build)
     - hand-off views read back in both modes, flat and as a chip top, at
       the slow and fast corners; abstract compared with release 1.0
       (286 of 390 pins moved, so the pins were frozen at release 1.0's)
     - +0.617 (flat views, func, slow)
     - 0
     - +0.093 (flat views, func, fast)
     - not read
     - not run
     - not read
   * - r23-release-2.0-signoff
     - 86799fa
     - release 2.0: clean-clone sign-off with --record, own checks, release
       bars, abstract against release 1.0, views read back in both modes,
       and the same commit without spares for comparison
     - +0.714 (+0.555 without spares)
     - 0
     - +0.039 (+0.068 without spares)
     - none
     - DRC, LVS and routing checks passed
     - 940 spares in 98 clusters, 48.4% of the L routed
   * - r24-share-rule-bench
     - cc34dc0 (patched copy)
     - bench of release 2.1's share rule on the patched copy and on
       release 2.0; function checks; four faults of the new logic by hand
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12 of 12 runs pass (release 2.0: 10, fails in DR-35 and DR-39)
   * - r25-share-eco-forms
     - 7be633b to 8df16a3 (development)
     - forms of the fix mapped on release 2.0's spares and routed with
       every other wire held
     - +0.769 for the release form (flow's timer), -0.793 for the pick
       chain
     - 0 (release form)
     - +0.059 (release form)
     - none
     - 50 notch markers as release 2.0, 0 antenna violations
     - 0 slew misses and 34 nets rerouted in the release form, 78 and 129
       in the pick chain
   * - r26-release-2.1-signoff
     - 479c84f
     - release 2.1: clean-clone sign-off with --record of the block and of
       its metal-only ECO, own checks, release bars of both, abstract
       against release 2.0, views read back in both modes, masks compared
     - +0.714 (block and ECO)
     - 0
     - +0.039 (block and ECO)
     - none
     - DRC, LVS and routing checks passed on both
     - 0 cells added, removed, moved or resized; 34 nets rerouted; 8 mask
       layers changed

   * - r27-release-2.2-signoff
     - 9c6c6cf, against a build of 3939031
     - release 2.2: clean-clone sign-off with --record of the block and of
       its ECO with every extraction carrying the kit's via resistance,
       own checks, release bars of both, views against release 2.1's and
       read back in both modes
     - +0.714 (block and ECO; stages +0.714, were +0.771)
     - 0
     - +0.039 (block and ECO; stages +0.033, were +0.059)
     - none
     - DRC, LVS and routing checks passed on both
     - layout of release 2.1, DEFs the same to the byte; each SPEF equal
       to sign-off's
