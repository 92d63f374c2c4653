r04: equivalence of the placed netlist
======================================

One proof of the placed netlist against the RTL, with the registers free,
ran out of its 20-minute budget, and a proof of the synthesized netlist alone
against the RTL ended after 12 minutes without relating the registers::

  diagnosis: suspect: u_fetch.ref_wr_data[0]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R) net at its data
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The reference reports three unknown values, all reads past the end of an
array in ``ofe_fetch`` (``ref_pixel`` of 38 entries, ``ref_clamped`` of 48 and
``rq_y_clamped``). Synthesis picks any value there, so the proof must let the
RTL's unknown match anything. The check now does so when the reference reports
such values, and proves in two steps: the synthesized netlist against the RTL
with the synthesis stages as hints, then the placed netlist against the
synthesized one register by register. It also proves against the copy of the
RTL that synthesis read, because the RTL changed while the first proofs ran.

====================================== ============== ==============
Proof                                  Before         After
====================================== ============== ==============
Synthesized netlist against the RTL    no answer      equal
Placed netlist against the synthesized not run        equal
Whole check                            over 20 min    43 s
====================================== ============== ==============

The out-of-range reads should still be fixed in the RTL, because simulation
gives an unknown there and the netlist does not.
