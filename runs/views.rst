Hand-off views and signed-off reports
=====================================

The hand-off views are now written from the signed-off database in one
``make views``, and the abstract among them is committed and held to every
rebuild by sign-off. We wrote them from route-8's database (the frozen RTL
with the flow of commit a1e830a, final DEF ``0a3f6fd2``), read each one as
the chip's integrator would, and took the excerpts of route-8's whole
sign-off run into ``reports/``.

Views
-----

The views that ``make signoff`` wrote before had four faults. The LEF
blocked M8 and M9 over the whole block, where the chip's grid has to run
and land on the supply straps. There was one SPEF, the flow's own
extraction, and the Liberty views were timed on it with the SDC read
before the parasitics, from which the SDC picks the register that the
port budgets count from. There was one SDC, of the functional mode, and no
netlist with the physical cells.

Each view now has a rule of its own in the flow's hand-off part, from
``FINAL_RESULTS``. The platform's rules hold a single model, and sign-off
times every corner on that one extraction, so each corner's SPEF view is
the final stage's extraction. A first version scaled it by 1.10 and 0.90
for the slow and fast views, a spread that no kit figure gives, and was
dropped. The nominal extraction equals sign-off's net by net, 163.23 pF of
wire capacitance in both. The LEF check was run on the old LEF first:

.. code-block:: text

   bih.lef: 216.432 x 144.72 um, signal pins west 1530, east 1359, north 122, supply pins VDD VSS
   FAIL obstruction on M8, where the chip's grid lands on the supply pins
   FAIL obstruction on M9, where the chip's grid lands on the supply pins

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - LEF
     - M1 to M9 blocked over the block
     - M1 to M7 blocked, own check passes
   * - SPEF
     - one, the flow's extraction
     - maximum, nominal (sign-off's) and minimum RC
   * - Liberty
     - three corners on the flow's SPEF
     - three corners, each on its own corner's SPEF
   * - SDC
     - functional mode
     - functional and shift modes
   * - netlist
     - without physical cells
     - with and without
   * - ``clk_core`` minimum period, slow, typical, fast (ps)
     - 1,204.4, 858.6, 677.5
     - 1,204.8, 847.2, 657.7

``make views`` took 1 min 38 s on 4 threads with three jobs. A second
build into another folder gave the same LEF, Liberty, SDC and netlists
byte for byte, and the SPEF views differed only in their date line.

``signoff run signoff/bih.toml --only rebuilt --out build/so-rebuilt``
passed 6 of 6 items with the committed abstract. With one clock-to-output
figure of the slow view raised by 30 ps and one input delay of the
functional SDC lowered from 560 to 500 ps in the committed copies, it
failed:

.. code-block:: text

   FAIL  rebuilt      4 of 6 items passed, 10 s
           fail views/bih_slow.lib: 1 entries differ from build/views/bih_slow.lib: bih/s2m_drs_crd/timing/cell_rise/values (702.96 against 672.96)
           fail views/bih_func.sdc: differs from build/views/bih_func.sdc

``make views-check-fails`` rejected the three bad copies of the LEF and
the bad copy of the slow Liberty view:

.. code-block:: text

   FAIL pin clk_core: on M4, not M5 (north edge)
   FAIL obstruction on M8, where the chip's grid lands on the supply pins
   FAIL supply pin VDD: on M7 M8, not on M8 and M9 alone
   FAIL dp_*: setup margin -210.1 ps, hold margin 55.4 ps

Reading the views
-----------------

The LEF's pins agree with the floorplan in the specification, except that
its count of east pins was one short (1,358) from before the host port's
second ready, and now reads 1,359. The Liberty views' port figures, taken
against the period less each budget as *Integration notes for the
back-invalidate handler*, "Views", describes, leave margin at every
corner. Two things in the Liberty views would mislead a reader of the raw
tables. An output's delay tables start at the pin's own capacitance, its
wire inside the block (33 fF at ``dp_m2s_out[267]``), and a timer adds
that to the outside load. Read at 5 fF without it, the fast view gives
that output 185.8 ps where OpenSTA, with the view in a small top level,
gives 281.0 ps. The clock-to-output arcs carry no on-chip variation derate
(687.9 ps at ``snp_req_data[39]`` at slow, where the block's own timing
with the 5% derate gives 721.6 ps), so the chip must derate the instance.

.. list-table:: Smallest margin of any port group (ps)
   :header-rows: 1

   * - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - slow (SS)
     - 184.7 (``host_*``, ``snp_*``)
     - 198.5
     - 55.4
     - 25.5
   * - fast (FF)
     - 393.4
     - 386.3
     - 18.9 (``dp_*``)
     - 10.9

Reports
-------

``scripts/handoff_reports.py`` reads a whole sign-off run's folder and
writes excerpts that name the run and the commit, after checking that the
commit's RTL, testbench, constraints and design file equal the run's
inputs. ``make reports REPORTS_RUN=route-8 REPORTS_COMMIT=a1e830a`` wrote
the checks, the 20 worst setup and hold paths of each mode and corner with
the worst 3 in full, clock latency and skew, port budgets, the static drop
of each rail with its map, and power by group, in 17 text files of at
most 266 lines and two pictures. Some of their lines:

.. code-block:: text

   27271 endpoints timed for setup, 0 with negative slack; worst 53.7 ps
   SS      clk_core      12477    297.4    312.0    337.3     39.8  u_tracker.valid_bits[176]$_SDFF_PP0_/CLK
   mesh stop                  625 ps out      75    84     198.5    150.1  snp_req_data[39]
   Rail VSS: pass, 2.7943 % (at most 3), 19.6 mV at u_ingress.u_fifo_info.u_macro (39.76, 133.536)
   macro              63.928   75.6%

Every full path came from the folder's own reports. The script's own STA
run, for a folder that lacks a path, was tried with ``--detail-by-sta``,
which takes every full path from ``sta`` on the run's netlist and
parasitics (8 min 20 s for six sessions). Its 36 slacks equalled
sign-off's within 0.2 ps at SS and FF. At TT seven of the twelve, all from
or to ports, read 2.1 to 2.2 ps apart, because the own session picked
another register near the mean clock arrival as the port budgets'
reference (``u_tracker.u_usage.group_count[308]`` in place of
``u_snoop.g_entry[43].bi_id[6]``). Each such path is marked with both
slacks. A copy of the folder without ``ir/`` made the script stop and
write nothing (``make reports-fails``).

Not run or not checked
----------------------

The views were not read into the chip's own timing or placement tools,
only into OpenSTA in a one-instance top level. The 10% RC spread of the
slow and fast SPEF views is our assumption, not the kit's. The GDS view is
the flow's GDS as sign-off checked it, copied unchanged.
