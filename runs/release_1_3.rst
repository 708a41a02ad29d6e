Release 1.3
===========

Release 1.3 is revision 1.3 of the specification: ``bih`` as in release
1.2, and ``bih64``, the same RTL with 64 snoop entries on an outline of
its own. Both are built, signed off and handed off from one set of
sources. ``bih``'s synthesized netlist and final DEF are release 1.2's byte
for byte, so its recorded figures stay rec-12's. ``bih64``'s signed-off
layout is rec-13, whose runs are in *The 64-entry derivative, bih64*.

What changed against release 1.2
--------------------------------

- The RTL takes ``ID`` as a parameter of ``bih`` with ``bih``'s value as
  its default, and the top module ``bih64`` sets 64 entries and ``ID``
  ``0xB1C1_0101``. ``bih``'s netlist is unchanged.
- One set of scripts serves both designs, picked by ``make DESIGN=``, each
  with its build folder under ``build/``. The outline of each design is in
  ``flow/bih.mk`` and ``flow/bih64.mk``. The north pins keep ``clk_core``
  after ``reg_addr[13]`` on every outline.
- The slow Liberty views carry the 5% derate on clock-to-output
  (``scripts/liberty_derate.py``), which changes ``bih``'s
  ``views/bih_slow.lib`` and nothing else of its abstract.
- ``make signoff`` rebuilds and signs off both designs, the own checks take
  the final netlist by name, and CI covers ``bih64`` up to global
  placement with its equivalence and early run.

Testbench changes
-----------------

The testbench is release 1.2's with these changes. Every one is an
addition, except the line that instantiates the design and the expected
``ID``, which follow the design under test. No check was loosened or
removed.

- The design under test is ``bih`` by default and ``bih64`` when the
  define ``BIH_DUT`` says so, as ``designs/bih64.json`` does. The expected
  ``ID`` follows it, and both are still checked exactly.
- ``errors`` and ``mixed`` measure the snoop entries before their traffic,
  so the response to an idle entry uses the last entry of the measured
  count, and the model checks entry indices against it. ``errors`` also
  sends a response and an ack to the first ID past the entries and to ID
  127, and checks the error and its capture.
- ``registers`` fills every group of four sets in steps to counts that set
  and clear each bit of its 5-bit count, and reads ``STATUS`` at each step
  and after draining. This catches bit 2 of the count of sets 252 to 255
  stuck at 0, mutant 22 of ``bih``'s draw.
- ``conflicts`` puts a write in the spare entry of a full set for every
  snoop entry, and the last entry too, collides a BISnp with it and
  completes the write ahead of the ack. The snoop must be ordered after
  the write and carry its requester. This catches the inverted spare bit
  of the entries' NDR match, mutant 29 of ``bih``'s draw. A completion of
  another set can't show that fault, because the entry's gate stays shut
  for it.
- ``limits`` holds a read, or a write with the spare taken, at a full set
  while a BISnp hits one of the set's ways and that way completes before
  the ack, with the request arriving up to 9 cycles after the BISnp. The
  request must take that way only after the ack. This catches survivor 26
  of ``bih64``'s draw.

The twelve runs took 18.1 s on ``bih`` and 18.3 s on ``bih64``, against
12.7 s before and the limit of 40 s, on a shared machine. Mutants are 28
of 30 and 20 of 20 for ``bih`` (26 of 30 in release 1.2) and 29 of 30 and
19 of 20 for ``bih64``, and coverage is 100% of lines and branches at both
sizes. Each new case was seen to fail on a copy of the RTL with its
mutation put in by hand, at both sizes.

Release run
-----------

The release run is ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit a59b42e with an empty HOME. It rebuilt the platform copy,
both designs' synthesis, layouts and views, ran both whole sign-offs side
by side on 4 cores each with the release bars, and then each design's own
checks, in 95 minutes:

.. code-block:: text

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS bih: 32 passed; not applicable: antenna, levels
   SCAN SHIFT PASS: 17 chains, 12569 flops
   RESET X PASS: 2 netlists
   LEF pins PASS: 3013 pins equal in name, order, direction, layer and shape

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS bih64: 32 passed; not applicable: antenna, levels
   SCAN SHIFT PASS: 17 chains, 14281 flops
   RESET X PASS: 2 netlists
   LEF pins PASS: 3013 pins equal in name, direction, edge and order along it, and each edge on the same layers

Every recorded figure equals rec-12's for ``bih`` and rec-13's for
``bih64``, and the committed abstracts equal the rebuilt ones. The
port-register skew is 40.8 ps for ``bih`` and 43.2 ps for ``bih64`` at SS
(limit 62.5 ps), and clock gating covers 77.4% and 80.0% of the flops.
``signoff/pending`` is empty. In the same clone, ``make reports
REPORTS_RUN=release-1.3 REPORTS_COMMIT=a59b42e`` and ``make DESIGN=bih64
reports ...`` wrote the excerpts under ``reports/`` and
``reports/bih64/``, and ``make layout-picture`` drew ``doc/layout.png``
and ``doc/layout_bih64.png``. Release 1.3 is commit a59b42e, tagged
``v1.3``.

The first attempt at rec-13 ran both sign-offs on 7 cores each, and the
machine's memory (47 GB) ran out a few minutes in, which ended ``bih``'s
run. ``bih``'s layout is release 1.2's, so its record needed no renewal,
and ``bih64``'s run finished and recorded. Both sign-offs now take 4 cores
each, and in the release run the machine used at most 35 GB, with CI
beside them.

CI
--

``.ci/run`` on a clean clone of commit a59b42e, with an empty HOME, ran
``make ci`` in 20 minutes 30 seconds while the release run went on beside
it:

.. code-block:: text

   step             result   time
   signoff-rtl      pass     277 s
   flow-ci          pass      75 s
   equivalence      pass      27 s
   signoff-early    pass     244 s
   checks           pass      71 s
   bih64-signoff-rtl pass     145 s
   bih64-flow-ci    pass      68 s
   bih64-equivalence pass      32 s
   bih64-signoff-early pass     291 s
   9 passed, 0 failed

The commits after a59b42e change only documents, run records, report
excerpts and pictures.

Not run for the release
-----------------------

The protocol models (``make model``, outside CI), ATPG on either design's
chains, a proof of the gated netlists against ungated RTL, and chip-level
timing of the views.
