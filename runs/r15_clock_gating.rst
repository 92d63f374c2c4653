r15: the clock-gated layout and its record
==========================================

This run built the clock gating of release 1.1 (the specification's Clock gating section) from synthesis to GDS with
``make final`` and ``make views`` at eight threads, checked it with the sign-off command group by group, and then
ran the whole sign-off with ``--record`` on everything but DRC, LVS, coverage, mutants and gate simulation, to write
the record that the release compares with. The RTL change is commits 999aea4 and dbe3a63, and the flow changes
commits 67e3aa9, 06eceb9 and 2700698.

The bench and the four-state reset check ran on the RTL first: 12 of 12 bench runs passed with the figures of
release 1.0 (``tile_cycles`` 2,050, ``job_tile_cycles`` 2,232), and 21 of 21 control outputs were known after reset.
The function checks (lock, design, bench, coverage, mutants) passed with 99.4% of lines and 97.6% of branches
covered and 26 of 30 mutants caught (bar 26), 15 of 20 in control logic (bar 14).

Layout
------

Placement is unchanged in its timing (setup WNS +17.8 ps at SS, against +15.7 ps in release 1.0). The clock stage
detached the ten macro clock gates, built the trees, and hung each gate on the tree net whose estimated arrival
through the gate came nearest the mean register latency::

  detached 10 macro clock gates
  u_window.u_bank_0.u_macro/clk through u_window.u_bank_0.u_clock_gate.u_icg from clknet_leaf_0_clk, estimated 253.6 ps against a mean of 257.5 ps
  clock stage: setup WNS 12.8 ps, TNS 0.0 ps at slow, hold WNS 10.0 ps at fast, hold WNS 23.9 ps at slow

Four problems came up on the way to the record, each found by sign-off and mended at its cause:

1. The first sign-off of the routed layout failed one group::

     FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 40 pins over; worst rebuffer620/A 0.3965 ns (at most 0.32), rebuffer622/A 0.3965 ns (at most 0.32)

   The 40 pins lie on the scan-enable tree, where a small inverter drove ten large ones. The functional constraints
   hold ``scan_en`` and ``test_mode`` constant, so the flow's repair never saw the slew on their nets, while sign-off
   checks every net in both modes. Release 1.0's tree met the limit by chance; the new clock gates and macro
   enables added loads to it. The ECO stage now repairs slew once with the two test controls free, then again under
   the functional constraints (commit 67e3aa9). The second sign-off passed every electrical item, with setup
   +28.3 ps and hold +10.0 ps, and 68.2 mW on the workload.

2. The first record run failed the comparison of the netlist with the RTL::

     error run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

   The bank read registers and the retire queue were unpacked arrays, and each bank pair and each queue entry is now
   written on its own gated clock. The comparison reads such an array as a memory with incompatible write clocks,
   which it cannot map to registers. Both are packed arrays now (commit dbe3a63); read with the comparison's memory
   passes, the RTL then leaves no memory. The bench passed unchanged, and the layout was rebuilt.

3. The rebuilt layout's sign-off gave hold +8.8 ps at the fast corner, at a target bank's data pin
   (``u_window.u_bank_1.u_macro/wd_in[73]``), below release 1.0's +9.1 ps. The macro's clock now passes its gate and
   arrives later than the registers that feed it, and sign-off read that path 11 ps tighter than the flow's
   extraction. The ECO stage now repairs hold at the macros' inputs with 20 ps of uncertainty at their clock pins
   (commit 06eceb9).

4. The next sign-off gave hold +8.7 ps at an input port, ``s_axil_wdata[7]`` into the configuration write skid
   buffer, whose output word now sits behind a gate and so takes its clock later. The ECO stage's hold margin was
   raised from 5 ps to 10 ps for every endpoint.

A trial on the first layout raised the layout's estimate of the macro gates' delay from 40 ps to 60 ps, because the
clock report put the macros' clock pins 3.6 ps to 34.5 ps after the register mean at SS (release 1.0: 1.3 ps to
13.8 ps before it). The trial brought the macros to between 23.8 ps before and 1.6 ps after the mean, but the port
registers spread to 25.8 ps from the mean (limit 30 ps, against 8.7 ps) and the two trees' means to 6.9 ps apart, so
it was not taken.

Record run
----------

The record run on the final layout (commit e16f99d) passed every check it ran. Its power, split by
``make power-breakdown``, against release 1.0 (run r14):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - Macros, the power that the requirements add
     - 28.00
     - 28.00
   * - Macros, their own Liberty power
     - 33.39
     - 14.20
   * - Registers
     - 15.59
     - 12.29
   * - Clock tree buffers
     - 6.87
     - 6.24
   * - Combinational cells, buffers and inverters
     - 8.73
     - 8.41
   * - Clock gates
     - 0.17
     - 0.37
   * - Total
     - 92.74
     - 69.52

Each macro's power now follows its enable: 0.50 mW for the patch memory, 0.64 mW for the reference memory, 2.00 mW
and 2.04 mW for the template memories, 1.57 mW for the output queue and 1.83 mW to 1.90 mW for the target banks.
The ungated core-clock registers fell from 5,860 (9.14 mW) to 3,353 (5.39 mW); the bank pairs' read registers now
receive 50% and 52% of the edges and draw 0.63 mW, against 0.91 mW. Run r14 expected about 19 mW from the macros
and 3.5 mW from the registers, with about 1 mW more from the tree; the run gave 19.2 mW, 3.3 mW and 0.6 mW. The
tree of the final layout has 706 buffers against 579, because the new gates split it into more branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r13)
     - Release 1.1 (r15)
   * - Power on the workload
     - 92.7 mW
     - 69.5 mW
   * - Setup slack, all modes and corners
     - +25.8 ps
     - +27.9 ps
   * - Hold slack, all modes and corners
     - +9.1 ps
     - +11.5 ps
   * - Static IR drop, VDD and VSS
     - 2.45%, 1.86%
     - 1.12%, 1.43%
   * - Port registers from the mean arrival, clk and cfg_clk at SS (clock report)
     - 12.6 ps, 3.9 ps
     - 13.5 ps, 14.8 ps
   * - Mean register clock arrival, clk at SS (clock report)
     - 216.5 ps
     - 254.6 ps
   * - Macro clock pins against that mean, at SS (clock report)
     - 13.8 ps to 1.3 ps before
     - 2.7 ps before to 19.9 ps after
   * - Cells routed, SLVT share
     - 80,551, 8.9%
     - 78,175, 8.5%
   * - Utilization after routing
     - 56.6%
     - 56.1%
   * - Clock gates
     - 73
     - 115
   * - Tile time, sustained
     - 2,050 cycles
     - 2,050 cycles

The mean clock arrival grew by 38 ps because the gated register groups sit one gate deeper; the port budgets count
from that mean, and the views carry it. The macros' clocks come later against the mean than in release 1.0, which
costs hold at their inputs (covered by the ECO's margin) and gives their enable paths more setup time. The routed
netlist has fewer cells because the gated registers lost their hold multiplexers, though the hold repair added some
back.

Mutants that survive
--------------------

On the RTL of commit 999aea4, the function checks caught 26 of 30 mutants (bar 26) and 15 of 20 in control logic
(bar 14); the new survivor, bit 1 of the fetch unit's beat slot stuck at 0 in the state that places a tile's window,
changes nothing, because the slot is 0 whenever the fetch waits there, but the prover could not then model the
design. With the packed arrays of commit dbe3a63 the prover models it and proves that mutant equivalent, and the
function checks of the release commit catch 27 of 30 (one more proved equivalent) and 15 of 20. The survivors are
those of release 1.0:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run catches it
   * - 0, bit 15 of ``CLAMP_COUNT`` stuck at 0
     - It needs 32,768 clamped patches in one job, which the bench's 1 MB memory cannot hold.
   * - 10, the warp's row counter active while idle
     - It only adds idle bank reads, which delay fill words by a few cycles; no port shows it.
   * - 16, the vote column clock gate on the inverted clock
     - The registers load half a cycle early with the same data: a timing fault, which simulation without delays
       does not show.
   * - 92, 101 and 109, loads of ``rq_ref_beats`` and ``rq_prev_wx_word``
     - Each register is loaded again before it is used, so the mutant changes no output.
   * - 93, reset value of ``clear_err_seen``
     - The only edge it adds clears ERROR, which a core reset has already cleared.
   * - 99, the starting-flow guard of the patch load stuck at 1
     - The fetch unit sends a tile's starting flows before its window, and a load also waits for its window, so
       the guard never binds.

No drawn mutant fell on a new clock gate's enable. A macro gate whose enable is stuck at 1 would clock the macro on
every edge while its own enable pin still stops it, which no port shows, so such a mutant would survive. No run
covers it.

Not run in this record: DRC, LVS, coverage, mutants and gate simulation, which the release run makes.
