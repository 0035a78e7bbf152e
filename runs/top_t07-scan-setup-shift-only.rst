t07: scan port setup checked in shift mode only
===============================================

In t06 every setup miss of the placed top (-310.9 ps worst, -12.7 ns in all) lay on a scan port timed in
the functional mode: a ``scan_in`` pin on the south edge reaching a channel's ``scan_in`` or a top
flop's SI pin up to 850 um away, and a channel's last chain flop reaching its ``scan_out`` pin::

    u_channel2/scan_in[13]   from scan_in[41]   setup  -310.9 ps  (310 ps of buffers, 117 ps of wire)
    g_lane[2].u_slice.cfg_wdata[26]/SI  from scan_in[87]  setup  -309.8 ps
    scan_out[41]  from u_channel2/scan_out  output  -244.9 ps

In the functional mode ``scan_en`` is held at 0, no flop takes its scan input and ``scan_out`` is not
used, so these setup paths are false there. A budget of zero was tried first and sign-off's sdc check
refused it (a port's maximum delay must be above 0). The top's SDC now sets the setup of the scan ports
false in the functional mode, with the reason beside it, and keeps their hold checks and their shift-mode
budget of 4 ns. The placement was rerun from the same netlist and floorplan (commit a3d6222).

.. list-table::
   :header-rows: 1

   * - paths
     - t06 (ps)
     - t07 (ps)
   * - top registers to top registers
     - +41.7 (t05)
     - +51.6
   * - inputs to top registers
     - +53.3 (t05)
     - +91.4
   * - top registers to outputs
     - +109.6 (t05)
     - +114.2
   * - top registers to channel inputs
     - +43.3 (t05)
     - +83.3
   * - top to channel rst_n
     - +72.6
     - +94.1
   * - channel outputs to top registers
     - +32.2 (t05)
     - +100.9
   * - design, worst and total
     - -310.9, -12,690
     - +51.6, 0

The early sign-off run on the placed DEF passes sdc (21 of 21), constrained and exceptions. Global routing
at placement ends with one M2 edge one track over, beside channel 1's MAC pins, as in t05. Hold and the
clock tree are not done.
