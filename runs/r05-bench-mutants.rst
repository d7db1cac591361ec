r05: bench, coverage and mutants after the scheduler and intake fixes
=====================================================================

Run: ``signoff run signoff/voq.toml --only lock,design,bench,coverage,mutants
-j 8`` at commit cde1376 (``CHOKE_POINTS`` 14), 8 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - all 11 runs pass, 43 s for the build and all runs
   * - figures
     - ``op_interval_x100`` 200, ``repick_cycles`` 2, ``choke_to_pick_cycles`` 9
   * - coverage
     - passes, three lines or branches not reached
   * - mutants, all modules
     - 20 of 30 caught, 85% needed (2 proved equivalent, 1 set aside)
   * - mutants, control logic
     - 13 of 20 caught, 70% needed

Survivors, from the report::

    rtl/voq_egress.sv:64   u_sched1.u_egress.read_pointer[0] stuck at 1
    rtl/voq_reset_sync.sv:13  u_csr.u_reset_sync.stages[0] stuck at 1
    rtl/voq_sync.sv:14     u_csr.u_core.u_request_sync.q is never reset
    rtl/voq_clock_mux.sv:11  clk_test stuck at 0 at the register clock mux
    rtl/voq_sched.sv:215   u_sched1.new_round inverted in a credit clock-gate enable
    rtl/voq_sched.sv:183   u_meter1.reach[2] stuck at 0 in ringlet 1's reach compare
    rtl/voq_rr16.sv:37     lower_index bit 0 inverted in group 4's credited pick
    rtl/voq_meter.sv:184   u_meter1.not_above[1] stuck at 1
    rtl/voq_sched.sv:173   u_sched0.cand_credit inverted in the continue rule
    rtl/voq_csr_core.sv:187  counter 9 (ENQUEUE0) never cleared by a write
    rtl/voq_llm.sv:373     u_llm.second_valid[0] stuck at 1 in run_start
    rtl/voq_sched.sv:164   'deficit_now > SHORTEST' stuck at 0
    rtl/voq_sched.sv:163   'deficit_now > 0' read as '> 1'
    rtl/voq_sched.sv:354   u_sched1.cand_credit stuck at 0 in the candidate reload
    rtl/voq_sched.sv:296   u_sched0.new_round inverted in round_found

Diagnosis
---------

The bench is thin where these sit: ringlet 1 sees no mixed-size deficit
round robin and few choke positions, no run backlogs several queues in one
group of 16, the write-to-clear of ENQUEUE0 is not read back, the register
port is never used with ``test_mode`` high, and the fairness checks are bounds
that a slightly wrong credit rule still meets. Each survivor gets a better
test. Until then ``voq:mutants`` stands in the pending list with these
figures.
