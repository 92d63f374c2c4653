r11: whole sign-off after the post-freeze configuration change
==============================================================

This run repeated ``make signoff`` at commit 34d92c0, whose one RTL change
moved the configuration unit's register look-ups from continuous assignments
into always_comb blocks. Synthesis had warned 18 times in r09 and r10 that the
look-up function read the registers outside its argument, which a simulator
does not follow in a continuous assignment. Synthesis now reads the RTL
without that warning and writes a netlist identical byte for byte to r10's,
so no layout stage reran, and the layout, timing, drop and DRC figures are
r09's.

The whole sign-off passed again::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  SIGNOFF PASS schorl_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant score is 26 of 30 (bar 26) and 15 of 20 in control logic (bar 14),
one control mutant fewer than r10: the proof that had set aside mutant 92
(the read manager's skid-buffer reset stuck off, in the fetch unit's logic)
did not finish in this run, so it counts as a survivor. The project's checks
passed: ten floorplan checks, the clock report (port registers within 15.9 ps
of the mean), 16 of 16 chains on the routed netlist and 21 of 21 control
outputs after reset.
