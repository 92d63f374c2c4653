r10: the whole sign-off passes
==============================

This run repeated ``make signoff`` at commit 15e227c. The layout is r09's:
synthesis reran because the design description changed, gave the same
netlist byte for byte, and no later stage's inputs changed. The bench had one
change, the generated case ``faint`` in the run ``stop_reset``, and the
pending list was empty.

``faint`` answers the mutant that inverts bit 7 of the solver's low partial
product. The low 14 bits of the numerator come straight from that product, so
the mutant moves the numerator by 128 within its 256-aligned block, and a
rounding shift of 9 or more changes the step only when the numerator's low
bits sit exactly on a negative tie or 128 above it. No image of the other
cases reached that (0 affected steps in the model). ``faint`` repeats a
4x4 texture within 2 of mid-grey, so that every inner patch of level 1 does
the same arithmetic, and its motion and seed put 564 level-1 steps on a
negative tie. In the mutant's run the bench failed on the second job's
level-1 flows::

  flow byte 0x08808 written as e3, expected e2 (level 1 pixel x 2 y 10)

The whole sign-off passed::

  PASS  mutants      2 of 2 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS schorl_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant score is 26 of 30 (bar 26) and 16 of 20 in control logic (bar 14).
The survivors of the first draw are CLAMP_COUNT bit 15 (32,768 clamped
patches in one job), the warp's row counter kept active while idle (idle bank
reads and lane clocks only), the vote column's clock gate on an inverted clock
(its registers load half a cycle early, which no port shows) and the sign of
the window mean's rounding (a mean of exactly half a pixel that also moves the
window by a word). The figures are r09's: setup +25 ps, hold +9 ps, IR drop
2.40% and 1.81%, 91.6 mW. The project's checks passed again: ten floorplan
checks, the clock report, 16 of 16 chains on the routed netlist and 21 of 21
control outputs after reset.
