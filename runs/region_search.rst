=================================
Region-search test of revision D0
=================================

Two of sign-off's 30 mutants have survived on every revision since release
1.0. Both sit in the region search of the update engine. One inverts bit 4 of
the index constant of entry 37 in the hand compare (``u_update.below_hand``),
and the other holds ``low_found`` at 0 in the node of the multi-match tree that
covers entries 96 to 111 (``u_update.g_tree[3].g_node[6]``). Either shows only
when two valid region entries hold one base. Allocation searches before it
allocates, so no traffic makes such a pair, and ``ERR.REGION_MULTI`` exists to
report it. Revision D0 adds the test ``region_multi`` to C0's bench in
``eco/region_search.patch``. The RTL, the locked bench files and the model are
unchanged.

Planting
========

In the RTL a region entry is written whenever its clock gate opens, and
``scan_en`` opens all 128 gates. One cycle of ``scan_en`` therefore writes the
allocation base (the target region of the update last in U3) into every entry
and sets it valid. The test sets the model's copy of the region table alike.
New regions allocated at the hand then replace every entry but those wanted,
and the hand passes over an entry whose referenced bit is set. The model
already takes the lowest matching entry and sets ``ERR.REGION_MULTI`` on more
than one match, for taken and not-taken updates (Appenzell-BTB design
specification, Update engine), so it needed no change.

We plant two configurations:

- The base in entry 37 and in every entry from the hand up, with the hand at
  37, 40, 48, 53 and 54. Index 37 with bit 4 inverted is 53, so these hands lie
  on both sides of it.
- The base in entries 100 and 108 alone, with the hand on entry 127, which an
  allocation in the same cycle replaces, so that the search sees the hand
  entry through the bypass. The referenced bits of entries 100 and 108 are set
  before the plant, so the hand passes over them.

After each update into the planted base the test reads ``ERR`` over APB and
expects bit 2, compares it with the model and clears it. For a taken update
it reads the new T0 entry of the branch through ``ARRAY_SEL`` and expects the
lowest planted index as the pointer. Region entries are read back after each
plant and at the end.

.. list-table::
   :header-rows: 1

   * - Entries with the base
     - Hand
     - Update
     - Pointer
   * - 37 to 127
     - 37
     - taken
     - 37
   * - 37, 40 to 127
     - 40
     - taken
     - 37
   * - 37, 41 to 127
     - 40, replaced in the same cycle
     - taken
     - 37
   * - 37, 48 to 127
     - 48
     - taken
     - 37
   * - 37, 53 to 127
     - 53
     - taken
     - 37
   * - 37, 54 to 127
     - 54
     - taken
     - 37
   * - 100, 108, 127
     - 127, replaced in the same cycle
     - taken
     - 100
   * - 100, 108
     - 108
     - not taken
     - none written

What sign-off accepted
======================

We ran three forms of the test with the sign-off commands of ``make d0-bench``
and ``make d0-function`` at 4 cores.

.. list-table::
   :header-rows: 1

   * - Form
     - design
     - bench
     - coverage
     - mutants
   * - Deposit into ``u_region`` (entry base and valid, referenced bits, both
       copies of the hand) from the design's bench, in the run
       ``+test=regions,region_block,region_multi``
     - fail
     - pass
     - pass
     - error
   * - The same deposit from a wrapper top, as an extra bench
     - pass
     - pass
     - pass
     - error
   * - ``scan_en`` plant, as an extra bench with top ``btb_tb``
     - pass
     - pass
     - pass
     - pass

Sign-off printed these lines for the first two forms (paths given from the
project's root)::

  FAIL  design       13 of 14 items passed, 12 s
          fail bench/inside: 6 places where the bench reaches inside the design: build/d0/tb/btb_tb.sv:3258 dut.u_region, ...
  ERROR mutants      0 of 1 items passed, 21 s
          error run: the bench does not build: %Error: build/d0/tb/btb_tb.sv:3258:13: Can't find definition of 'u_region' in dotted scope/variable: 'dut.u_region'

  ERROR mutants      0 of 1 items passed, 198 s
          error run: the bench does not build: %Error: build/d0/tb/btb_region_tb.sv:9:50: Can't find definition of 'u_region' in dotted scope/variable: 'bench.dut.u_region'

The bench check runs the design's runs alone, and an extra bench runs in
coverage and mutants. The mutants check simulates a flattened netlist of the
RTL, in which the region table's registers have no names, so only the ports
reach them there. The test therefore stands as an extra bench in D0's
sign-off configuration, with ``+test=regions,region_block`` in the design's
runs as before. It cannot join those runs, because gate simulation repeats
them on the netlists, where ``scan_en`` shifts the scan chains.

Mutants
=======

.. list-table::
   :header-rows: 1

   * - Run
     - All, caught of 30
     - Control, caught of 20
     - Hand compare, line 247
     - Multi-match tree, line 273
   * - C0 sign-off in ``build/signoff/c0``, as at release 1.1
     - 28
     - 20
     - survived
     - survived
   * - D0, ``make d0-function``
     - 30
     - 20
     - caught by ``region_multi``
     - caught by ``region_multi``

The rows of ``mutants.csv`` before and after (paths shortened)::

  3,all,survived,,"rtl/btb_update_engine.sv:247: bit 4 of a constant inverted in '7'(i) < region_hand', in the logic of u_update.below_hand (Yosys's $lt, pin A, bit 4 of 6)"
  28,all,survived,,"rtl/btb_update_engine.sv:273: u_update.g_tree[3].g_node[6].g_pair.low_found stuck at 0 in 'low_found && high_found', in the logic of u_update.g_tree[3].multi"

  3,all,caught,btb_tb.test=region_multi,"rtl/btb_update_engine.sv:247: bit 4 of a constant inverted in '7'(i) < region_hand', in the logic of u_update.below_hand (Yosys's $lt, pin A, bit 4 of 6)"
  28,all,caught,btb_tb.test=region_multi,"rtl/btb_update_engine.sv:273: u_update.g_tree[3].g_node[6].g_pair.low_found stuck at 0 in 'low_found && high_found', in the logic of u_update.g_tree[3].multi"

The runs of the two mutants end with these lines::

  BENCH FAIL at 2766.000 ns, cycle 2422: table 0 way 0 index 72: ARRAY_DATA0 044f6528, 044f6525 expected
  BENCH FAIL at 7836.000 ns, cycle 2379: region multi, entries 100, 108 and 127, hand at 127 replaced: ERR reads 00000000

The first is pointer 40 (the hand) where 37 was expected. Coverage stays at
100% of lines and branches, and one more mutant in each draw is proved
equivalent, as on C0.

Failing runs
============

On an unchanged copy of C0's RTL, ``region_multi`` passes in sign-off's
simulator and in the four-state simulator. On scratch copies of that RTL it
fails, and no copy was kept:

- With ``error_region_multi`` inverted, the run fails at the ERR comparison
  after the first plant (``ERR 00000004, 0 expected``).
- With either mutant written into the RTL by hand, it fails with the lines
  above.

Not checked
===========

- Sign-off counts an extra bench for coverage and mutants, but not at a
  release. There the two mutants count as survivors again, and the design's
  bench alone catches 28 of 30 (93.3%, against 26 needed).
- ``region_multi`` is not among the design's runs, so gate simulation does
  not run it.
- The plant rests on the RTL writing a region entry whenever its clock gate
  opens, which the specification does not define for ``scan_en`` high. If
  the region table is recoded, the read-back after the plant fails the run.
- D1 shares this bench, and its sign-off configuration has the same extra
  bench with D1's paths.
