R27: BIST on the routed netlists, with planted memory faults
============================================================

``make -f flow/sim.mk sim-top`` at 5cdc8f4, on the routed top netlist
(sha256 8059191247d9...) with the routed slice netlist (sha256
5b165ba65d0b...) in all eight slices, on four threads. The BIST run of R10
now reads every slice's ``BIST_RESULT`` over APB beside ``BIST_STATUS`` and
``IRQ_STATUS``, and it runs three more times with one stuck cell planted in
one memory of one slice. Every run passed, and every failure test failed as it
must. ``make handoff`` writes the results again and copies them as
``bist_results.txt``.

Planted faults
--------------

The planted runs take memory models from ``tests/sim`` that hold one cell
stuck in the instance whose path matches ``+fault_memory``. The other 111
memories behave as the models in ``sim/macros``, and the log must name exactly
one planted instance. The seed of the two-state start is 1 for every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Instance
     - Cell
     - ``BIST_STATUS``
     - Failing slice's ``BIST_RESULT``
   * - ``clean``
     - none
     - 
     - ``00000001``
     - every slice ``00000000``
   * - ``page_state``
     - ``dut.u_slice2.g_ps[5].u_sram.u_ram``
     - word 90, bit 17 stuck at 1
     - ``00000401``
     - slice 2 ``00000020`` (page state 5)
   * - ``ring``
     - ``dut.u_slice4.g_ring[1].u_sram.u_ram``
     - word 200, bit 40 stuck at 0
     - ``00001001``
     - slice 4 ``00000200`` (ring 1)
   * - ``table``
     - ``dut.u_slice6.g_table[2].u_rf.u_ram``
     - word 100, bit 20 stuck at 1
     - ``00004001``
     - slice 6 ``00001000`` (open-page table 2)

In every run the other seven slices read ``00000000``, ``IRQ_STATUS`` reads
``00000100`` with ``apb_irq`` high (the end of the run alone, enabled), and
both clear with a write of ``0x100``. Done is read 14.94 us after the start.
From the results file::

    page_state, two-state: pass
      log          build/sim/bist_plant/page_state.log
      models       tests/sim/fault_ram_256x34.sv tests/sim/fault_ram_256x64.sv tests/sim/fault_regfile_128x64.sv
      fault        bist_top.dut.u_slice2.g_ps[5].u_sram.u_ram, word 90 bit 17 stuck at 1
      expected     slice 2 fails page state 5, every other memory clean
      BIST_STATUS  00000401, done 14.94 us after the start, fail bits of slices 7 to 0 00000100
      IRQ_STATUS   00000100, apb_irq 1
      time         17.43 us simulated, 2 s of wall time
      BIST_RESULT  in the March, read until 14.31 us, and after the run
        slice    March     after     memories
        slice 0  00000000  00000000  clean (17 reads)
        slice 1  00000000  00000000  clean (16 reads)
        slice 2  00000020  00000000  failed page state 5 (16 reads)

Where ``BIST_RESULT`` is read
-----------------------------

A first run that read ``BIST_RESULT`` once the run had ended found
``00000000`` in every slice, with the fault planted and with ``BIST_STATUS``
naming slice 2. The reset at the end of a run (Interface of PAHRUMP-BMU,
Memory BIST, step 5) returns the slice registers to their reset values, and
``BIST_RESULT`` is one of them, so its done bit and fail bits are gone before
``BIST_STATUS`` can be read. The bench therefore reads each slice's
``BIST_RESULT`` all through the March, about every 0.8 us, and joins the reads
by OR, because the fail bits only gather within a run. After the run it still
reads every slice and takes either the reset value or the run's result with
done set.

.. list-table::
   :header-rows: 1

   * - Check
     - R10
     - Now
   * - ``BIST_STATUS``
     - done, fail bits zero
     - equal to the expected value, with the failing slice's bit
   * - ``BIST_RESULT`` of each slice
     - not read
     - the expected memory's bit alone, read in the March
   * - ``IRQ_STATUS`` and ``apb_irq``
     - bit 8 set
     - ``00000100`` exactly, ``apb_irq`` high, both clear
   * - planted faults
     - a stuck read bit in every page-state SRAM
     - also one stuck cell in one memory of each kind

Failure tests
-------------

``sim-bist-planted-test`` runs the check against the wrong expectation three
times, and ``sim-bist-results-test`` hands a failed run to the results::

    bist FAIL at 16.52 us: BIST_STATUS fail bits 00000100, expected 00000000 (BIST_STATUS 00000401)
    bist FAIL at 16.79 us: slice 2 BIST_RESULT 00000020 in the March, expected 00000000 (clean)
    sim-bist-planted-test: the check fails on a fault where none is expected, as it should
    bist FAIL at 16.52 us: BIST_STATUS fail bits 00000000, expected 00010000 (BIST_STATUS 00000001)
    bist FAIL at 16.97 us: slice 4 BIST_RESULT 00000000 in the March, expected 00000200 (failed ring 1)
    sim-bist-planted-test: the check fails on a clean run where a fault is expected, as it should
    bist FAIL at 17.15 us: slice 6 BIST_RESULT 00001000 in the March, expected 00002000 (failed open-page table 3)
    sim-bist-planted-test: the check fails on a fault in another table than the one expected, as it should
    sim-bist-results-test: the results refuse a run with an unexpected fault, as they should

The earlier test with a stuck read bit in every page-state SRAM still fails
with fail bits ``11111111`` and ``000000ff`` in every slice.

Run times
---------

Each two-state program builds in about 10 s and runs in 2 to 4 s. The
four-state clean run took 74 s on a quiet machine and 128 to 137 s beside
other jobs. ``sim-top`` took 3 min 34 s in all, and the hand-off's rerun of
the BIST runs 2 min 18 s.

Not checked
-----------

* The planted runs are two-state only. Only the clean run is also simulated
  from X.
* The last read of a slice's ``BIST_RESULT`` can come up to 0.8 us before the
  end of the March. A fault that only the last reads of the ring batch find
  would show in ``BIST_STATUS`` but could be missing from that slice's
  ``BIST_RESULT`` here. The planted stuck cells are found by the first or
  second read pass of their batch.
* Only stuck cells were planted: no coupling, transition or address faults,
  and never two memories at once.
* The done bit of ``BIST_RESULT`` was never seen set, since no read met the
  few cycles between the end of the March and the reset.
