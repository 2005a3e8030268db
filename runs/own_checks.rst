Own checks on bad inputs
========================

Each of the project's own scripts was run once on an input made bad on purpose, and each failed. The measurement scripts read a copy of a clock-tree database that ``tests/cases/measure_broken.sh`` damages: eight weak buffers ahead of the ``core_clk`` tree, six ahead of one ingress leaf register and three ahead of the clock pin of bank 0, every logic cell swapped to SLVT, and 20,000 unplaced hold buffers. The clock-slew script reads a copy of the functional constraints with a 5 ps clock-path limit added, because the constraints set no such limit and the script then only reports. Since the insertion delay counts late arrivals and the skew carries the derates (ac975b2), the script ran on clean-5's clock-tree database with the scripts of 74b3db4 and printed::

    measure_broken: utilization failed as it must: FAIL utilization %: 82.1 against at most 70.0
    measure_broken: clock_latency failed as it must: FAIL core_clk insertion delay at slow (ps): 517.6 against at most 350.0
    measure_broken: clock_skew failed as it must: FAIL core_clk skew with derates at slow (ps): 160.5 against at most 80.0
    measure_broken: clock_offsets failed as it must: FAIL data_buffer.gen_bank[0].bank_memory.memory/clk offset -100 planned, error at slow (ps): 39.0 against at most 15.0
    measure_broken: hold_buffers failed as it must: FAIL hold buffer share of standard cell area (%): 53.8 against at most 10.0
    measure_broken: vt_share failed as it must: FAIL SLVT share of cells (%): 71.8 against at most 28.0
    measure_broken: clock_slew failed as it must: FAIL clock-path slew at slow in func (ps): 158.2 against at most 5.0
    measure_broken: every script failed on the broken database

The scan shift simulation (``tests/scan_shift/run.sh``) flushed 200 pattern bits through all 16 chains of the placed netlist of the same run in 58 s and passed. ``tests/cases/scan_broken.sh`` then tied the scan input of the 100th scan flop low, and the simulation failed::

    FAIL chain 11: 623 flops, 95 of 200 bits wrong, first at pattern bit 1
    scan_broken: the scan shift simulation failed on the cut chain, as it must

The four-state reset simulation passes on the RTL. ``tests/cases/reset_x_broken.sh`` runs it on a copy in which the output valid register of every channel keeps its value through reset, and it fails::

    reset_x: unknown control output at 19.311 ns: valid 0000 link 1 credit xxxx pool 1 replay 0 ack 0 aw 0 w 0 b 0 00 ar 0 r 0 00
    reset_x_broken: the four-state check failed, as it must

The floorplan check fails on ``tests/cases/floorplan_broken.tcl``, as the floorplan record in this folder shows.
