Runs r32 and r33: release 1.4's release runs
============================================

The release runs were made in two clean clones with empty build folders, one for each layout. Each clone was made at
commit a821400 and built its layout and views there (``make r14-views`` and ``make r14-compact-views`` at 4 threads,
21 minutes each, from synthesis of release 1.2's RTL for the block and of release 1.3's for the derivative). Each was
then moved to commit 7f9ea0c, which records runs r30 and r31 and changes no build input (it adds run records,
documents and the wire cut test's renamed inputs), and the release run proper followed: ``make r14-signoff THREADS=4
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` (r32) and ``make r14-compact-signoff`` with the same settings (r33), side by
side. The move left every stage's inputs as they were, so no stage of either layout ran again.

Both clones rebuilt the base layouts equal to their release checksums (release 1.3's block and the derivative of
run r29), and the fixed layouts equal to those of r30 and r31: their final DEF and netlist have the same SHA-256.

The clones' base checks passed (``build/flow/final.def: OK`` and ``final.v: OK`` for release 1.2's base,
``build/eco/final.def: OK`` and ``final.v: OK`` for release 1.3, ``build/compact/final.def: OK`` and ``final.v: OK``
for the derivative). The sign-off reports' summaries::

  r32  PASS  frozen       16 of 16 items passed
       PASS  faults       13 of 13 items passed
       PASS  record       19 of 19 items passed
       SIGNOFF PASS schorl_ofe-r14: 31 passed; not applicable: lock, antenna, levels
  r33  PASS  frozen       16 of 16 items passed
       PASS  faults       13 of 13 items passed
       PASS  record       19 of 19 items passed
       SIGNOFF PASS schorl_ofe_compact-r14: 31 passed; not applicable: lock, antenna, levels

The figures equal r30's and r31's: setup +29.0 ps and hold +12.9 ps with 69.2 mW for the block, setup +34.0 ps and
hold +12.1 ps with 69.8 mW for the derivative, and 66,222 synthesized cells for both. The lock check had nothing to
compare in the clones, whose folders have no locked copy beside them; the record runs passed it. The project's checks
of each routed layout passed in the same runs, as in r30 and r31, ``make r14-signoff`` ended with exit 0 after
93 minutes and ``make r14-compact-signoff`` after 90.

Not run: the sign-off configurations of release 1.3 and of the derivative at head. A ``make signoff`` of release 1.3
at head was started beside these runs and had not ended when they were recorded.
