======================================
Reset runs on the partitions' netlists
======================================

Sign-off's gate-level simulation repeats every bench run of a level on its synthesised and final
netlists, from three random starts and from all ones, which also fill the SRAM models. At the top the
partitions are simulated as their RTL, and each partition's design file takes only the runs that catch
its mutants (workload, stalls, regs and rounding in the lane, workload, malformed and rounding in the
shared partition). The reset runs had therefore reached the top's gates and neither partition's.

We ran ``signoff run signoff/aec_lane.toml --only bench,gatesim -j 2``, and the same for the shared
partition, in a copy of the tree whose ``designs/aec_lane.json`` and ``designs/aec_shared.json`` list the
four reset runs in place of their own: ``test=reset_traffic`` and ``test=reset_cycles``, each with
``+seed`` 1 and 2. The databases were the partitions' landed ``6_final.odb``, the ones that their
sign-off in runs/signoff.csv read, with the synthesised netlists of the same build. Sign-off's export of
each database holds the same cells as the landed ``6_final.v`` (39,404 with 5 SRAMs in the lane, 59,729
with 12 SRAMs in the shared partition). Each partition runs where it stands, inside the top's bench, with
the rest of the design as RTL.

==========  =====================  ========  ==================  ==============================  ========
level       netlists               runs      starts              result                          time (s)
==========  =====================  ========  ==================  ==============================  ========
aec_lane    synthesised and final  4 reset   seed1, seed2,       bench 7 of 7, gatesim 8 of 8;   306
                                             seed3, ones         32 of 32 gate runs print
                                                                 ``BENCH PASS``
aec_shared  synthesised and final  4 reset   seed1, seed2,       bench 7 of 7, gatesim 8 of 8;   260
                                             seed3, ones         32 of 32 gate runs print
                                                                 ``BENCH PASS``
==========  =====================  ========  ==================  ==============================  ========

The lane's run reads::

    PASS  bench        7 of 7 items passed, 127 s
    PASS  gatesim      8 of 8 items passed, 303 s
    SIGNOFF PARTIAL aec_lane (not signed off): 2 passed; not run: lock, design, coverage, ...

On the final netlists a ``test=reset_cycles`` run (61,689 to 69,415 clk cycles) took 15.3 to 17.9 s
with the four lanes at gate level and 7.6 to 8.7 s with the shared partition, and a
``test=reset_traffic`` run (27,332 to 30,765 cycles) 7.7 to 11.0 s and 3.6 to 4.3 s.

Two short runs were made on the same tree. The model's own checks (``python3 model/check_model.py``)
gave 46 passed, 0 failed in 10 s, among them ``bin 0 keeps DC and Nyquist apart`` and ``bin 0 adapts
both taps``. The four-state run (``bash tests/fourstate/run.sh``), whose SRAM models start unknown,
ended in ``FOURSTATE PASS`` in 24 s.

Not checked
===========

* No run has all three levels as gates at once. The top's gate runs take the partitions as RTL, and each
  partition's take the rest of the design as RTL.
* The runs have no delays, so they say nothing about timing after a reset.
* The committed design files are unchanged, so the partitions' sign-off still runs only their own runs.
