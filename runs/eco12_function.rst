.. ===========================================================================
.. eco12_function.rst : function of the release 1.2 drain ECO
.. ===========================================================================

=========================================
Release 1.2 ECO: Function of the Drain
=========================================

1. Runs
=======

The release 1.2 sources were made with ``make eco-sources``, which applies
the three patches in eco/ to copies of rtl/, tb/ and model/. The function
was then checked with the following command.

.. code-block:: text

   signoff run signoff/nde_eco.toml -j 4 --only lock,design,bench,mutants,coverage

.. code-block:: text

   PASS  bench        17 of 17 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 294 s
   mutants all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   coverage lines pass 99.252 % (at least 90), 1061 of 1069 covered
   coverage branches pass 97.586 % (at least 90), 485 of 497 covered

The twelve runs took 25.7 s of simulation together (``rtl_simulation_s`` of
the bench run with the final patches). ``signoff run signoff/nde_eco.toml
--only faults`` passed: the no_drain fault, which remakes the sources
without the RTL patch, fails the bench.

2. Release 1.1 against release 1.2
==================================

The RTL patch was left out (model and testbench patches only) and the bench
run again. The table gives the first failures of each new test, each run
alone on that build.

============  ==================================================================
Test          First failures without the RTL patch
============  ==================================================================
drain_next    STATUS shows no drain with line 1 of 4 left. The drain never
              ends. Lines 0 to 6 of the next print differ at the head port
              (``expected 000, seen 0cd`` in line 0 word 0), because that print
              took the old lines 1 to 3 as its own first lines.
drain_start   STATUS shows no drain. START acts at once instead of being held
              (LINE_COUNT cleared), and the next print's words differ.
drain_one     The START given in the drain starts a print at once, and
              raster_ready rises while no print should be running.
drain_reset   STATUS shows no drain before the reset. The reset then clears
              the old lines, as release 1.1 relies on.
============  ==================================================================

The eight unchanged runs print the same cycles, counts and figures on the
release 1.1 RTL with its own testbench (``signoff run signoff/nde.toml
--only bench``) as on release 1.2. The four runs that carry a new test
match up to the start of that test, raster_end included.

3. Drain logic mutants
======================

The drawn mutants missed the new logic, so seven were made by hand in the
patched copy and run with the four drain tests and the workload. Six are
caught. Taking the start pulse out of STATUS BUSY survives, because it
shows only in a STATUS read sampled in the one cycle in which a held START
has turned into the start pulse and the print's busy state has not yet
risen, which no test hits. The mutant and coverage run above used the
testbench patch before the unused drain end time was removed.
