RTL freeze
==========

The RTL is frozen at commit 14fb674. Every RTL change that the routed
timing, the sign-off runs, coverage and the review table called for has
landed: the second review's fixes (R25 to R29) are the last. The whole
sign-off of route-8, built from this RTL, passed (*Host queues, write spare
entry and polynomial set index*), with coverage at 100% of lines and
branches and no mutant left that a port can observe.

Outline
-------

At the starting utilization of 48%, counting every flop at its scan size,
the frozen netlist's 9,142 um2 of cells and the 5,140 um2 of macros give

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 212.112 x 140.400 um (491 steps of 0.432 um across, 520 rows of 0.27 um)
   * - die
     - 216.432 x 144.720 um, 2.16 um margin

``flow/config.mk`` sets this outline as ``CORE_SIZE``. The floorplan still
prints the core that 48% would give for the netlist it reads, so a later
change in area shows, but it no longer moves the outline.

After the freeze
----------------

An RTL change needs a reason from a report, a review or a failing test,
and its commit names it. The bench, constraints and layout scripts may
still change, and each change of the layout is signed off again as a whole.

Open at the freeze
------------------

- Hold at the SRAM data inputs passes by 9.0 ps at FF, on typical-only SRAM
  views, so it is an estimate.
- The static drop of 2.79% assumes the chip's bump array given in
  *Integration notes*.
- A long 257-line stride runs at 464 messages per 1,000 cycles at 75%
  occupancy, like random lines, and has no goal.
- Two mutants survive that no port can observe (a conflict-table write-data
  bit that is never read back, and one record gate's clock inverted).
