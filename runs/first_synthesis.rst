First full synthesis
====================

The first synthesis of the whole block ran on the RTL with 64 snoop entries
(``make synth``, slow corner, functional constraints, registers kept by name
and polarity). Its cell count sets ``SNOOP_ENTRIES``, which the plan allows
from 48 to 96 and wants nearest to about 50,000 placed cells.

Result
------

The block came out at 57,952 cells, about 22% over the plan's 47,500
synthesized cells. Most of the excess is in the snoop engine and in the
matching logic around it, and every register whose output is read directly
needs an inverter, since the kit's scan-compatible flops have only an
inverted output. The pass-through alone has 2,304 flops and 1,152
inverters.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Registers
   * - ``bih_snoop``
     - 20,832
     - 6,740
   * - top level (logic shared across modules)
     - 15,232
     - 0
   * - ``bih_tracker``
     - 11,308
     - 2,449
   * - ``bih_usage_count``
     - 3,530
     - 395
   * - ``bih_passthru`` (both directions)
     - 3,456
     - 2,304
   * - ``bih_ingress``
     - 1,511
     - 811
   * - ``bih_regs``
     - 842
     - 247
   * - ``bih_egress``
     - 782
     - 393
   * - rest (wrappers, clock gates, synchronizers, credit return)
     - 459
     - 34

Synthesis optimizes across module borders, so the top-level row holds logic
that it could not give to one module, mostly the snoop entries' matches
against the pipeline.

Decision
--------

The same RTL at 48 entries gave 49,346 cells, so each entry costs about 550
cells with its share of the matching logic. The placement of the 64-entry
netlist had 66,103 cells, 14% more than its synthesis, which puts 48 entries
at about 56,000 placed cells. That is the nearest allowed size to 50,000,
so ``SNOOP_ENTRIES`` is 48, and the sustained BISnp rate becomes 48 entries
over 80 cycles, 600 per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 entries
     - 48 entries
   * - Cells
     - 57,952
     - 49,346
   * - Registers
     - 13,373
     - 11,824
   * - Cell area (um2)
     - 13,404
     - 12,244
   * - SLVT share
     - 2.4%
     - 1.3%
   * - Estimated setup slack (ps)
     - 23
     - 6

Timing
------

The slack figures rest on the synthesis estimate of wires and clock tree,
with the SRAMs' typical-only views, so they are estimates. At 64 entries the
latest paths were the NDR tag match into the snoop entries
(``u_egress/ndr_in_tag`` to ``u_snoop/resolve_set_q``, 23 ps), the BISnp FIFO
read into the clock-gate enables of the entry records (24 ps), and the
lookup hit into the snoop request (``u_tracker/dec_hit_q`` to
``u_snoop/out_data``, 26 ps). At 48 entries they are the set compare after
stage A (``u_tracker/a_set_q`` to ``u_tracker/e4_hitable_q``, 6 ps), the
write attach match (``u_ingress/probe_addr`` to ``u_snoop/g_entry[*].attach``,
8 ps) and the 32-bit conflict counter (8 ps). Each of these passes nets of
64 to 130 loads, which placement still has to buffer.

Equivalence
-----------

The check of the netlist against the RTL first gave no answer after 23
minutes, because the RTL reads its three-entry skid buffer with a two-bit
index, and an x there must be allowed any value. Started from both resets
with that allowance, it proved the 48-entry netlist in half a minute.
