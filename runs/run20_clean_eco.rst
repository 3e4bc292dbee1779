Run 20: the base from a clean checkout, and the revisions rebuilt
=================================================================

Base level from a clean checkout
--------------------------------

Run 20 is ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit
ecac0ae with an empty ``build/`` (linked to an empty folder under
/var/cache). The flow took 2 hours 13 minutes from synthesis to the end of
the base level's sign-off on 8 cores (synthesis to detailed routing about 70
minutes, the three route repair passes about 35, the final stage and GDS
about 15, sign-off and the own checks about 20). Its last line for the base
level:

.. code-block:: text

   SIGNOFF PASS tarbes_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tarbes_evb: SIGNOFF PASS, own checks 7 passed, 0 failed

The clean build is run 19 bit for bit: ``3_place.odb``, ``4_cts.odb``,
``5_2_drt.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` have the
same MD5 sums as run 19's, which was built in stages over several commits,
and ``6_final.spef`` differs only in its ``*DATE`` line. The sign-off
figures are those of run 19 (setup +0.098 ns at slow, +1.496 typical,
+2.154 fast; hold +0.051 ns; port skew 0.435 ns; IR drop 0.08%, 1.0 mV;
67.9 mW; utilization 52.58%; 58,777 synthesized cells; record check 17 of
17 within 2% of runs/signoff.csv).

The run went on to the revisions with the patches and ``flow/eco.tcl`` of
ecac0ae, which the work below had replaced; it was stopped there, so that
clone has no line for eco1 and eco2.
