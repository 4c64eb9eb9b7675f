R34: slice mutant 95 and the prover's time limit
================================================

The control draw of ``bmu_slice`` came to 19 of 20 in one run of the mutant
check and to 18 of 20 in a later one, in which slice mutant 95
(``rtl/bmu_ctl_link_send.sv:30``, bit 2 of ``remaining - 1'b1`` inverted in
``u_ctl_send``) survived. Two runs of ``signoff run signoff/bmu_slice.toml
--only mutants -j 4`` at 4d2a592, each with its own output folder, gave both
figures again. Every other verdict was the same in both runs. Mutants 16
and 28 were caught by the contention run in the first and by the apb_reset
run in the second, because the command tries the runs in the order of their
measured time, which the load changes.

Cause
-----

The bench repeats. Mutant 95 passed all twelve runs in both sign-off runs,
and each of the twelve repeated by hand twice with the mutant on, from the
start of all ones that the check uses, printed the same lines as the other
repeat and as the run without a mutant, apart from Verilator's time lines.
The bench takes its stimulus from its own generator, seeded by ``+seed``, and
the sign-off command passes ``+verilator+seed+1``. No run came near its time
limit, which the command sets in processor seconds from the time of the run
without a mutant. The slowest run of mutant 95 took 6.5 s, in the second
sign-off run, where the ecc run was allowed 28 s.

The verdict moves after the bench runs. A mutant that passes every run is
handed to a proof that it changes no output, limited to 20 s of processor
time. A mutant proved equivalent is replaced by the next of the draw (here
111, which the irq run catches), and one whose proof is stopped counts as a
survivor. The proof of mutant 95 ends close to that limit. In the first run::

    Reached local conflict limit (500).
    Networks are equivalent.  Time =    14.74 sec

In the second, with load averages of 4.5 to 7.5 read during the run from
other work on the machine, the log stops after the first of these lines, and the report
reads::

    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    note: survivor 95 (control): rtl/bmu_ctl_link_send.sv:30: bit 2 of 'remaining - 1'b1' inverted, in the logic of u_ctl_send.remaining (Yosys's $sub, pin Y, bit 2 of 3)

The same proof, repeated outside the command on the same inputs, used 13.5,
16.2, 18.0 and 20.2 s of processor time when run alone, one after another.
With four copies at once, two of the four were stopped at 20 s.

Mutant 95 changes no output, so no test can catch it. The slice's response
frame has four beats and the top's request frame six. With bit 2 of the
decrement inverted, each step adds 3 modulo 8 to the count, which runs 4, 7,
2, 5, 0 in the slice and 6, 1, 4, 7, 2, 5, 0 at the top. ``busy`` therefore
lasts exactly as many cycles as before, and ``link_valid`` and ``link_data``
are unchanged. Only an odd count that no reset has cleared would differ.
The check starts the bench from zeros or from all ones, and from all ones
``reset_request`` is high at the first clock edge and clears the count.

Fix
---

The bench and the sign-off configuration are unchanged. Keeping
``bmu_ctl_link_send`` out of the draw with ``[[mutants.keep]]`` would steady
the figure, but it would also take the module's other mutants out of the
draw, among them mutant 17, which the bench catches.

``make mutant-equiv`` proves the mutant equal to the RTL from one cycle of
reset, on the send module alone at 16 and 24 bits, with the equivalence
checker and registers free. The mutated copy is synthesized first, since the
checker does not read RTL as the candidate. ``make mutant-equiv-test`` inverts
bit 0 of the decrement instead, which halves each frame, and must see the
checker find a difference. Each check takes about 5 s, and both are part of
``make ci``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Control draw
     - Whole draw
     - Mutant 95
     - Its proof
   * - sign-off 1, load average up to 3.9
     - 19 of 20 (95%)
     - 29 of 30
     - equivalent, replaced by 111 (caught)
     - done at 14.74 s
   * - sign-off 2, load average up to 7.5
     - 18 of 20 (90%)
     - 29 of 30
     - survived
     - stopped at 20 s
   * - ``mutant-equiv``, twice
     - 
     - 
     - equivalent at 16 and 24 bits (exit 0)
     - about 5 s each
   * - ``mutant-equiv-test``, twice
     - 
     - 
     - bit 0 found different (exit 1)
     - about 5 s

Both sign-off figures pass the bar of 14 of 20. ``--only design,bench`` on
the slice still passes, with the same bench figures (window 4318.4 to
5568.4 ns, 6.4 G cells/s each way, latency 6 cycles).

Not checked
-----------

The sign-off figure still moves between 18 and 19 of 20, because the
prover's limit is the command's own. The top's mutant check was not run, so
whether its draw holds a mutant whose proof lies as close to the limit is
not known. The top's send module at 24 bits is covered by ``mutant-equiv``.
``make ci`` was not run whole.
