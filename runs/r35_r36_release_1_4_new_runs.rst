Runs r35 and r36: release 1.4's layouts as new runs of the flow
================================================================

Both layouts of release 1.4 were laid out afresh on release 1.4's RTL (release 1.3's patches and release 1.4's, with
the fix of the stop and error paths), each with its signal pins copied from the released LEF of the same die.

A first pair of record runs, at commit d7de88e, gave the block flow setup +13.0 ps and hold +13.0 ps and every sign-off
group passing as it was read, while the compact derivative ended in ``SIGNOFF FAIL`` on two checks:

- electrical: the slew at ``u_reduce.row_e[14]$_DFF_P_/SE`` was 327.7 ps against the 320 ps limit at SS, in
  func and shift. The ECO repairs the test controls' trees with their case analysis lifted, on the global router's
  estimate of the wires of its new buffers. Release 1.4's settings (``eco/release_1_4/settings.tcl``) now keep 10%
  of the limit in hand on those trees, for both layouts (commit 9550850).
- gatesim: bench run ``cfg_reset`` failed on the final netlist from every start, "an AXI4-Lite output moved
  between clock edges", in the scan-after-use scenario. The port handshake gates take the static ``test_mode``
  directly, and after shift the registers behind them hold scan data, so in the zero-delay netlist an output moved
  at the instant the bench changed ``test_mode``. The bench now exempts that instant (commit d2845f7).

Those runs' build folders were lost with their machine. On a new machine both layouts were built again at commit
d2845f7 with ``THREADS=4``; release 1.3's block and the derivative were rebuilt there to their release checksums.

Run r36 (compact derivative, ``make r14-compact-signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` at
commit d2845f7): the flow's ECO ended with setup +17.4 ps and hold +12.6 ps. Sign-off ended in ``SIGNOFF FAIL``
with every check passed but rebuilt: the committed Liberty views of release 1.4's derivative were those of the run
before the slew margin. Electrical passed (13 of 13) and gatesim passed (24 of 24); setup +23.0 ps, hold +12.3 ps,
power 69.1 mW (estimate), 66,504 synthesized cells, faults 19 of 19, mutants passed with six survivors listed. The
project's checks after the sign-off command were stopped before they ran. The new views were committed
(``make r14-compact-release-views``), and ``signoff run signoff/schorl_ofe_compact_r14.toml --only
rebuilt,frozen`` then passed on them (rebuilt 4 of 4, frozen 4 of 4; SIGNOFF PARTIAL, as for any partial run).
A whole sign-off of the derivative was not run again.

Run r35 (block, ``make r14-signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` at commit b9ad972, whose layout
and views equal those of d2845f7): the flow's ECO ended with setup +13.0 ps and hold +13.0 ps at the flow's
corners. Its sign-off had passed every group read so far when this record was written, and its verdict was not read.
A second compact sign-off started beside it stopped at once, on two builds racing for release 1.4's source copy.

Release 1.4 is therefore not signed off.
