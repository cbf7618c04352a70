Testbench and mutants on the RTL
================================

The testbench (``tb/fec_top_tb.sv``) was written from the interface and plan
documents and run by ``signoff run signoff/fec_top.toml --only
lock,design,bench,mutants``.

Bench
-----

All twelve runs pass on commit ``7d7420f``::

  PASS  design       14 of 14 items passed, 44 s
  PASS  bench        16 of 16 items passed, 168 s
  figures: bench_frame_cycles=3264 bench_latency_cycles=15211

The runs took 29.6 s of simulation together (limit 40 s); ``every_block`` is
the longest at 4.8 s since it also carries the five ``late_flips`` frames.

The first full build of the RTL in Verilator grew past 14 GB and was stopped.
The cause was the GF(2^11) package: the constant maps (powers of α, repeated
squaring) were built by functions that Verilator expanded at every call site.
They are now evaluated once into package constants, and a lint of
``fec_inner_bm`` went from over 300 s to 5 s. The whole bench builds in about
two minutes at four threads.

First mutant run: the reference simulation failed
--------------------------------------------------

The mutant check first simulates the RTL as Yosys reads it, with no mutant on.
That simulation failed where the bench on the RTL passed::

  ERROR mutants      0 of 1 items passed, 174 s
        error run: with no mutant on, run test=workload of fec_top_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL workload: cycle 9984: irq
        high although no failing frame was decoded

Each slice unit was read through Yosys alone and run in the slice's unit
bench with the others as RTL. Only ``fec_inner_corrector`` failed, and a
lock-step run of both versions showed mask bits missing from its row
write-backs. The row mask was built with an indexed part-select on the left
(``placed[head_segment * P +: P] = head_roots``), which Yosys writes as a
select on a 32-bit vector with a negative offset, and Verilator reads that
differently. The mask is now a shift, and the Yosys and Verilator readings
agree. The synthesized netlist is made by the same front end, so this would
also have been a gate-level mismatch.

Mutant results
--------------

.. list-table::
   :header-rows: 1

   * - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - after the corrector fix
     - 26
     - 17
     - 4, 16, 19, 21 (all); 94, 100, 105 (control)
   * - with the ``late_flips`` vectors
     - 27
     - 19
     - 16, 19, 21, 99

A new vector case, ``late_flips``, now catches two survivors:

- 4: a bit of the running position XOR in ``fec_outer_roots`` stuck at 1. A
  three-root outer codeword with its roots in one group of 16 positions then
  flips the wrong middle bit; the counters read 1,386 instead of 1,384.
- 105: an index bit of the slice router's hold-off inverted, so a flip's read
  and a syndrome read meet on one SRAM. The frames of ``late_flips`` make O1's
  last flips land on the SRAM while I2 reads it, and I2 then fails.

The others were studied and left without a new check, since none changes
anything that the specification makes observable:

- 16: a credit in the flip return path comes back after 14 cycles instead of
  31. Flips to slice 1 are picked a cycle earlier, never later, and the slice's
  queue of four is not overrun. The reasoning about the knock-on effect on the
  other slices' picks is informal.
- 19: the stat pipeline's zeros sum is not cleared while the line reset is
  active. The slices flush their own stat pipeline in reset and get no
  command before the line reset ends, so the value is always 0.
- 21: one root-entry clock gate of the corrector on the inverted clock. The
  entry loads half a cycle early with the same data, which is a timing
  question and not a function in zero-delay simulation.
- 94 (gone): the corrector was rewritten after that run. Its redraw is
  caught.
- 99 (was 100): bit 1 of the syndrome unit's phase counter inverted. The
  counter is read only through its end value and every row resets it, so the
  sequence 2, 1, 0, 3 still ends a row in the fourth cycle.

A fault outside the draw: the outer reader's reset
---------------------------------------------------

One fault that the mutant check did not draw, ``active <= 1'b0`` removed
from the ``!live`` branch of ``fec_xb_reader`` (``rtl/fec_xb_reader.sv``
line 68), passed all twelve runs of commit ``28c2ee3``. With it, an outer
pass that a line reset cuts short reads on for up to 992 cycles after the
release, from beat 0 of the same SRAM. No run then wrote a new frame into
that SRAM soon enough for the two to meet.

The bench of commit ``82424b3`` ends ``run_reset_release`` (part of the
``resets`` run) with that case: a frame in cycle 16 that reaches O1 on
SRAM 0, a one-cycle line reset in cycle 547 of slot 5, in the middle of the
reads (cycles 76 to 1067 of the slot, read off a copy of the RTL with a
display added), and a different frame in cycle 16. Run by hand in
Verilator on a copy of the RTL with the fault:

.. list-table::
   :header-rows: 1

   * - build
     - ``resets``
     - ``reset_release``
   * - assertions off (``--no-assert``); the mutant check simulates the RTL
       without its assertions
     - fails from cycle 77,554: ``irq`` high with no failing frame decoded
     - fails from cycle 37,196: ``irq`` high with no failing frame decoded
   * - assertions on, with the bench check's Verilator options
     - fails: the slice router's check that no input write meets a
       registered access
     - fails at the same check

The RTL without the fault passes both. ``signoff run signoff/fec_top.toml
--only lock,design,bench,coverage,mutants`` on ``82424b3`` passed: bench 16
of 16, coverage 3 of 3, mutants 27 of 30 and 19 of 20 with the same
survivors as before (16, 19, 21 and 99). Run one after another by hand, the
twelve runs took 20.0 s together (limit 40 s), ``resets`` the longest at
4.3 s.

Not checked
-----------

Coverage, gate-level simulation and the four-state Icarus run were not run.
The slice RTL does not compile in Icarus 13, which has no packed-array
parameters, so the four-state run of the whole design needs the slice's
constant tables written another way first.
