r17: the flow's timing against sign-off's on one layout
======================================================

Release 1.1's ECO repaired hold with 20 ps of uncertainty at the macros' clock pins and 10 ps of margin at every
endpoint, because sign-off had read hold at a target bank's data pins 11 ps tighter than the flow's own analysis
(run r15). This run finds where the two analyses differ, on one layout: the routed layout of release 1.1 (commit
3bf82cc, the layout of r15 and r16), which sign-off timed in the last record run of r15. The flow's side is
``flow/timing_report.tcl``, one session for each mode and corner, and the side-by-side tables are
``runs/r17_timing_compare.rst``, written by ``make timing-compare`` (``scripts/timing_compare.py``).

What differs
------------

Each step below was measured on the same layout, cumulatively, at the endpoints that decide each figure. "Bank
hold" is the hold slack at the target bank's data pin that sign-off ranks worst (``u_bank_2.u_macro/wd_in[73]`` at
FF, ``u_bank_1.u_macro/wd_in[113]`` at SS and TT). Slacks in ps; the flow's release 1.1 report held the slow and
fast corners in one session, so it has no TT column.

.. list-table::
   :header-rows: 1

   * - Mode and corner, check
     - Release 1.1's report
     - One corner a session
     - Sign-off's order of reading and its checks
     - The router's timer on sign-off's extraction
     - Sign-off
   * - func SS, setup
     - 18.27
     - 18.27
     - 18.27
     - 27.79
     - 27.87
   * - func SS, hold
     - 29.75
     - 29.75
     - 29.75
     - 29.28
     - 29.28
   * - func SS, bank hold
     - 101.63
     - 101.63
     - 101.63
     - 97.79
     - 97.00
   * - func TT, setup
     - 
     - 222.97
     - 220.04
     - 222.05
     - 222.05
   * - func TT, hold
     - 
     - 18.18
     - 18.18
     - 17.91
     - 17.90
   * - func TT, bank hold
     - 
     - 52.27
     - 52.27
     - 49.49
     - 48.70
   * - func FF, setup
     - 283.03
     - 285.64
     - 284.40
     - 285.10
     - 287.24
   * - func FF, hold
     - 11.87
     - 11.87
     - 11.87
     - 11.49
     - 11.48
   * - func FF, bank hold
     - 23.14
     - 23.14
     - 23.14
     - 17.49
     - 17.42

Shift mode reads the same hold figures; its setup slack is about 6.6 ns and moves the same way.

- Extraction. This is the cause. The router's own extractor splits each net into other RC networks than the
  extraction that sign-off runs (OpenROAD's, with the platform's rules): ``clknet_leaf_8_clk`` has 54.4 fF and
  about 6.2 kOhm in total in both, but 149 resistors in sign-off's and 58 in the router's. At the FF bank pin the
  capture clock at the macro's ``clk`` arrives 4.7 ps later with sign-off's parasitics (3.4 ps of it at the
  macro gate's ``GCLK`` stage) and the data 1.0 ps earlier, so the flow read that pin's hold 5.7 ps too loose,
  and setup at SS 9.5 ps too tight. Giving the cut layers their resistance, as sign-off does, changed nothing in
  the router's extraction; reading its extraction through a SPEF file changed nothing either.
- Corners in one session. Holding SS and FF in one session moved only port paths (FF setup by 2.6 ps), because
  the port budgets count from the register nearest the mean clock arrival of the corners that the session holds.
- Order of reading and checks. Reading the parasitics before and after the constraints, on-chip variation, and
  the recovery, removal and gated-clock checks, as sign-off sets them, moved setup at TT and FF by 1.2 ps to 4.1 ps.
- The kit's ICG arcs. Sign-off reads a copy of the kit's sequential Liberty whose ICG clock arcs have no
  ``when`` condition. In functional mode ``scan_en`` is 0, the condition reduces to the enable, which is never
  constant, and the copy changed nothing.
- The 11 ps of r15 did not reappear on this layout: the method's gap here is 5.7 ps at sign-off's worst bank pin.
  The rest came from the earlier layout of r15, which was not timed again.

The flow's report now
---------------------

OpenROAD now extracts the routed and final layouts from their DEF as sign-off does (``flow/extract.tcl``), and the
router reads that SPEF for the macro taps, the ECO, the clock report and the routed timing report, one session for
each mode and corner. On the same layout the two analyses then agree (``runs/r17_timing_compare.rst``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, flow / sign-off
     - Hold, flow / sign-off
   * - func SS
     - 27.79 / 27.87
     - 29.28 / 29.28
   * - func TT
     - 222.05 / 222.05
     - 17.91 / 17.90
   * - func FF
     - 285.10 / 287.24
     - 11.49 / 11.48
   * - shift SS
     - 6598.80 / 6598.30
     - 29.28 / 29.28
   * - shift TT
     - 6720.05 / 6720.05
     - 17.91 / 17.90
   * - shift FF
     - 6783.10 / 6785.24
     - 11.49 / 11.48

At each of the ten worst hold endpoints of every mode and corner the two agree within 0.07 ps, and at the target
banks' worst data pin within 0.79 ps. What still differs, and why:

- Output ports at TT and FF (``scan_out`` in functional mode): sign-off reads 15 ps to 24 ps more setup slack.
  The constraints count port budgets from the register nearest the mean clock arrival, which the sign-off
  command's SDC procedures measure with other commands in the router than in its own timer, and the two pick other
  registers:
  ``u_template.line_top[37][4]`` against ``u_template.line_bot[19][7]`` at TT, ``g_lane[6].u_lane.grad_x[7]``
  against ``u_sched.slot[2][14]`` at FF. At SS the port slacks agree. These ports have over 230 ps of slack at TT
  and FF.
- The window's alignment stage (``bank_align`` rows): sign-off's worst path to that endpoint starts at another
  register than the bank read registers from which the flow's row is traced, so the rows compare different paths.
- In shift mode sign-off does not time the banks' paths, whose clocks the test mode stops; the router times them.

The ECO's margins
-----------------

The ECO now reads the same extraction and repairs hold to the constraints' uncertainty (8 ps) plus release 1.1's
floor of +11.5 ps plus a guard band of 1 ps, the largest hold difference found above (0.79 ps) rounded up. The
macros' data pins get 5 ps more uncertainty: the constraints derate the macros' single typical view by 10% each
way, but a cell-delay derate does not reach the macros' 50 ps hold check, and 10% of it is 5 ps. The 20 ps at the
macros' clock pins and the 10 ps margin of release 1.1 are gone.

Macro clock arrivals of release 1.1
-----------------------------------

The clock report on the same extraction (``make clock-report``) puts release 1.1's macro clock pins at the slow
corner against a mean register arrival of 256.6 ps:

========================================== ========== ========
Pin                                        Arrival    From mean
========================================== ========== ========
``u_sched.u_patch_mem.u_macro/clk``        276.3 ps   +19.7 ps
``u_template.u_ref_mem.u_macro/clk``       272.0 ps   +15.4 ps
``u_template.u_tmpl_mem_0.u_macro/clk``    259.3 ps   +2.7 ps
``u_template.u_tmpl_mem_1.u_macro/clk``    271.0 ps   +14.4 ps
``u_window.u_bank_0.u_macro/clk``          263.5 ps   +6.9 ps
``u_window.u_bank_1.u_macro/clk``          254.8 ps   -1.8 ps
``u_window.u_bank_2.u_macro/clk``          275.2 ps   +18.6 ps
``u_window.u_bank_3.u_macro/clk``          259.9 ps   +3.3 ps
``u_vote.u_outq_mem.u_macro/wclk``         274.3 ps   +17.7 ps
``u_vote.u_outq_mem.u_macro/rclk``         277.6 ps   +21.0 ps
========================================== ========== ========

Six pins lie more than 10 ps after the mean, and the clock report's new window for the macros fails on them. The
paths launched by the target banks had at SS 492.6 ps of setup slack into the window's read registers
(``bank_read``), and the lanes' inputs from the window's line registers 136.4 ps (``line_to_lane``).
