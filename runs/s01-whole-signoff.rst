Whole sign-off runs of both levels
==================================

Each level was run through ``signoff run`` whole, in both modes (func and shift) at every corner, from
a work tree of the commit named with the build folder linked in. Those work trees lie outside the shared
folder, so the lock check reads N/A there; it passes in the checkout.

Channel, c16 (commit fc3dd2f, 45 minutes on four threads)
----------------------------------------------------------

22 checks passed, among them slack (+28.0 ps setup, +6.9 ps hold), drc, lvs, crossings, equivalence
and the RTL match. The failures and what followed are in the record of c16: supply pins of three late
buffers (fixed in the flow), the mutants check stopped by a part-select (fixed in the RTL), the
testbench judging outputs before reset (fixed in the testbench), and branch coverage of 89.3%, which
came from the channel's configuration running only the workload (fixed: every run now counts).

Channel, c17 (commit d6763b8, three threads, 75 minutes)
--------------------------------------------------------

Every check that judges the design passed: 25 of them, among them slack (+25.3 ps setup, +2.1 ps
hold), drc, lvs, ir, crossings, coverage, gate-level runs from random starts (24 of 24) and the
mutants bars. The one failure was the pending row for the channel's mutants, which no longer failed
once every bench run counts, so the row was removed::

    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      fail pending/all: nothing fails under the pending row msrx_channel:mutants:all: remove the row
    figures: synth_cells=84370 die_area_um2=35245 cell_area_um2=15978 power_mw=18.984 setup_slack_ns=0.025272 hold_slack_ns=0.00207
    SIGNOFF FAIL msrx_channel (not signed off): 25 passed; failed: mutants

The channel was then run again in the checkout with ``--record`` (commit 6693e38, five threads, 43
minutes) and passed::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS msrx_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, t11 build (commit 0481b40 with the sign-off configuration of d27a328, four threads)
----------------------------------------------------------------------------------------

::

    FAIL  crossings    unlisted/func: u_apb_bridge.apb_pslverr (pclk) to scan_out[109] (clk)
    FAIL  slack        hold/func/FF: -0.013562 ns, axis_tready to u_stream_merge.frame_sent[2]; 3 of 25559 endpoints
                       hold/func/TT: -0.004893 ns, the same path
    FAIL  gatesim      synth/test=minsize: Assertion failed in msrx_tb.dut.u_u_channel0.u_ghash_feed.queue_not_overrun
    OPEN  mutants      all: 25 of 30 caught (at least 26), listed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       msrx_channel: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for msrx_top
    figures: synth_cells=24954 die_area_um2=2.6807e+05 power_mw=14.438 setup_slack_ns=0.017148 hold_slack_ns=-0.013562
    SIGNOFF FAIL msrx_top (not signed off): 23 passed; failed: gatesim, crossings, slack, levels, record; open: mutants

The run took 101 minutes on four threads, most of it in DRC.

Causes and what followed:

- crossings: the top's scan stitch took flops by angle alone, so the APB bridge's pclk flops ended a
  clk chain. The pclk flops now form chain 122 of their own (commit "Give the top's pclk flops a scan
  chain of their own").
- slack: the ports' window between the 0 and 355 ps input delays of ``axis_tready`` is narrowed by 5%
  OCV on about 680 ps of clock insertion, because the top's registers are balanced to the channels'
  internal latency, and the merge's registers sit about 30 ps after the mean arrival that the port
  budgets count from. The rebuilt top of the current commit (t12, a separate build) read -5.1 ps setup
  (8 ends) and -4.8 ps hold (1 end) in ``signoff run --only slack``. Both stay listed. Lowering the
  insertion, by a channel tree with its root at the pin edge, is the next step.
- levels and record: the channel's run on the same GDS came later, and no whole run of the top has
  been recorded yet. Both are listed until the next whole run of the top.
- gatesim: at the top, the channel is simulated as its RTL, whose own assertions fire in the first
  cycles of a random start, before the reset pipeline from the top has cleared and while the channel's
  reset still reads 1. Listed; the fix is to assert the channels' reset asynchronously.
