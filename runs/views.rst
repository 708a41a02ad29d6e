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

Route-10
--------

Route-10 is the signed-off layout: the RTL with the added clock gates, the
spare cells, the 5.4 um grid on M8 and M9, scan chains ordered by clock
arrival and the post-route ECO stage. Its views were written by ``make
views`` from the ECO stage's final database (``build/flow/eco/results``,
final DEF ``de1e799f``), the one that sign-off reads, where route-8's came
from the layout flow's own final stage. The three SPEF views are now one
file, the ECO stage's nominal extraction, and the slow and fast views are
no longer scaled by 1.10 and 0.90. The committed abstract equals the built
one file by file, and route-10's whole sign-off run read the same hashes.
``scripts/liberty_ports.py`` on the three Liberty views gave at slow:

.. code-block:: text

   clk_core insertion delay 267.1 to 338.7 ps, midway 302.9 ps
   ports             in   setup    hold   out    late   early   room  setup margin  hold margin
   s2m_*, m2s_*     112   450.9   -56.9   138   486.6    91.0    690         163.4         46.9
   host_*, snp_*     91   351.4   -33.9    75   397.3   122.1    625         187.7         23.9
   dp_*            1152   506.7   -30.4  1152   438.9    96.1    750         203.3         20.4
   reg_*             26   141.6   -58.0    33   247.1   123.2   6000        5712.9         48.0

Sign-off's slacks by port group were read from route-10's whole run with
``scripts/handoff_reports.py``, against commit cc4728e, whose 34 tracked
inputs equal the run's. Some lines of its port budgets at SS:

.. code-block:: text

   port link layer            560 ps in      112   197     180.1     35.8  s2m_drs_tag[0]
   port link layer            560 ps out     138   181     200.1    112.0  m2s_birsp_data[30]
   mesh stop                  625 ps in       91   123     206.8      7.3  snp_rsp_data[3]
   pass-through               500 ps in     1152  1152     170.8     12.0  dp_s2m_in[522]

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - route-10
   * - database of the views
     - layout flow's final stage
     - ECO stage's final stage
   * - SPEF views, slow, typical, fast
     - nominal extraction times 1.10, 1, 0.90
     - nominal extraction at every corner
   * - ``clk_core`` midway of the views' clock tree paths, slow, typical, fast (ps)
     - 329.0, 223.9, 163.6
     - 302.9, 216.4, 167.1
   * - ``clk_core`` spread of the clock tree paths, slow, fast (ps)
     - 99, 47
     - 72, 49
   * - ``clk_core`` mean register arrival in sign-off, SS, TT, FF (ps)
     - 312.0, 220.7, 168.8
     - 310.9, 219.2, 167.2
   * - ``clk_core`` minimum period, slow, typical, fast (ps)
     - 1,204.8, 847.2, 657.7
     - 1,209.7, 849.5, 674.5
   * - smallest setup margin at slow, views and sign-off (ps)
     - 184.7, 198.5
     - 163.4 (``s2m_*``, ``m2s_*``), 170.8 (``dp_*``)
   * - smallest hold margin at fast, views and sign-off (ps)
     - 18.9, 10.9
     - 15.0 (``dp_*``), 5.4 (``host_*``, ``snp_*``)

Without the scaling, the slow view's midway lies 8 ps under sign-off's mean
arrival where route-8's lay 17 ps over it. Its setup margins now lie 5 to
19 ps under sign-off's slacks for three groups and 32 ps over for the
pass-through. This comes from where each counts from. For setup, sign-off
counts inputs and outputs from the reference register's late, derated
arrival (180.3 ps at ``u_snoop.g_entry[36].line[23]`` in the FF setup
report, against a mean of 167.2 ps), and the views from their midway.
Port by port at slow, the median output on ``clk_core`` reads 20 to 22 ps
under sign-off and the median input 18 to 46 ps over, depending on the
group, while the ``reg_*`` ports agree within 6 ps. At fast the views'
hold margins lie 9 to 15 ps over sign-off's slacks, as in route-8.

The SPEF views are the router's extraction of the final stage, and they
are not sign-off's. Over the same 71,547 nets they hold 184.7 pF of total
net capacitance against 169.7 pF in sign-off's extraction of route-10,
8.8% more, with more of it to ground and less as coupling, and 1.6% less
resistance. The other 141 nets are the inputs that the block never reads.
The equality with sign-off's extraction that we found for route-8 does not
hold here, and the Liberty views are timed on the router's figures. We
have not separated how much of the gaps above comes from it.

Route-10's whole run failed only its rebuilt check, on a stale
``bih_undriven.sdc`` in the build's view folder, which no rule of ``make
views`` writes:

.. code-block:: text

   FAIL  rebuilt      4 of 5 items passed, 18 s
           fail views/bih_*.sdc: 2 files are committed and 3 built: bih_undriven.sdc

The views were not read into a top level, ``make views-check-fails`` was
not run on them, and the excerpts in ``reports/`` are still route-8's.
