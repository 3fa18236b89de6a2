============================
Grapefruit-TGE Design Review
============================

The plan was reviewed before design work by working concrete cases through it: ordinary operation,
limits with errors and mode changes, and timing and area budgets. Each fault below has the case
that fails, its severity, the change made, and what covers it: a testbench run (``+test=NAME``), a
flow run, or a protocol model variant from Grapefruit-TGE Protocol Models. DR-1 to DR-15 come from
the first review, and R2-1 and R2-2 from a second reading of the plan. The design described in
Grapefruit-TGE Specification includes all of the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - Case
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-1
     - high
     - ``tile_data`` holds line 2, the macros line 3 and the read issue line 4 when
       ``tile_ready`` falls. With only the read issue and output register stopped, the macros
       read line 4 over line 3 and the port shows 2, 3, 5.
     - One stall stops the read-issue register, the macro read clock gates, the read-select
       register and the output register together. The macro holds ``rdata_out`` while not read.
     - ``+test=stalls``, ``+test=random``, model variant ``stall_two_stages``
   * - DR-2
     - high
     - Slot 5 is released when its line 7 is read, then ``tile_ready`` stays low for 100
       cycles. The slot is allocated again and rewritten, and line 7 leaves with the new data.
     - A slot is released when its line 7 is accepted at the port.
     - ``+test=stalls``, model variant ``release_on_issue``
   * - DR-3
     - high
     - The half selects and rotate amount are taken from the read-issue register, one cycle
       ahead of the data, so line 0 of a tile leaves as row 1 rotated.
     - A read-select register, loaded on the edge at which the macros sample the address and
       held by the stall, carries the half selects and k.
     - ``+test=directed``, the data check in every run, model variant
       ``select_from_issue``
   * - DR-4
     - high
     - A core reset with 64 requests outstanding. Slot 0 is reused, the old return for tag 0x00
       passes the tag check and writes stale data, and the controller holds up to 128 requests.
     - ``rd_*`` is ignored in reset. A drain window of 1024 cycles follows in which no request
       issues and every return is dropped and counted. The controller's maximum return latency
       is stated as 1024 cycles.
     - ``+test=core_reset``, model variant ``no_drain``
   * - DR-5
     - medium
     - A ring write is taken while the core is in reset. A second write overwrites the held
       register while the first is pending, and the core captures a torn word.
     - Core ready enters the ring domain through a synchronizer reset to 0. A write is refused,
       marked in the status byte and counted while the core is in reset or a write is pending.
       The held register loads only when request and acknowledge are both low.
     - ``+test=ring``
   * - DR-6
     - medium
     - The synchronized reset asserts while the registered ``desc_ready`` and ``desc_valid``
       are 1. The sender counts a transfer at the next edge while the port register is reset.
       ``req_valid`` has the same window.
     - Ready and valid outputs are forced low by the synchronized reset in the cycle it
       asserts, and the latency from the pin is specified.
     - ``+test=core_reset``, and the port protocol check in every run
   * - DR-7
     - medium
     - A 16-cycle core reset starts just after the ring raised acknowledge. The core's
       synchronizer then shows the idle level while acknowledge is still 1, so the next word is
       counted as delivered and a mirror is torn.
     - The core reset lasts at least 64 ``clk_core`` cycles, more than four ``clk_ring``
       cycles. After either reset a sender waits for acknowledge low before its first request.
     - ``+test=reset_sweep``
   * - DR-8
     - medium
     - With row compare and age registered per head, a new head is eligible a cycle late and a
       contiguous descriptor to one bank runs at half rate. Using the old head's value instead
       makes ``row_hit`` wrong on the first line of each row.
     - The row-hit bit is computed at push against the entry ahead or the bank's open-row
       record, and travels with the entry.
     - ``+test=directed``, and the hint check on every request
   * - DR-9
     - medium
     - The core reset starts during a stall. The output register's clock gate stays closed, so
       after reset the port still offers an old line, and at power-up the group stays unknown.
     - Every clock gate's enable is ORed with its domain's synchronized reset.
     - ``+test=stalls``, and the four-state reset simulation (``make reset-sim``) on the RTL and
       the synthesized netlist
   * - DR-10
     - medium
     - A read-clock advance leaves the ``tile_ready`` stall path about 312 ps. Port registers
       spread along the north edge at 300 to 380 ps of insertion sit up to 67 ps from their
       mean, outside the 30 ps window for registers on port paths.
     - The read clock is not advanced unless placed timing needs it. The write clocks are
       advanced for macro input hold. The port registers get a balanced branch of their own.
     - ``scripts/clock_tree.tcl`` with ``scripts/clock_limits.tcl`` (each write clock within
       100 ps either way) and ``scripts/offset_table.tcl`` on the final database, sign-off
       clocks check
   * - DR-11
     - low
     - With width 2, row 7 of tile (g, 1) returns before that of (g, 0), and "oldest complete
       tile" sends (g, 1) first.
     - Slots are read in allocation order, and the oldest allocated slot is read once complete.
     - ``+test=directed``, model variant ``oldest_complete``
   * - DR-12
     - low
     - In R0 and MY the read data leaves a macro 24 to 33 um from the band it feeds.
     - Facing pairs of MX beside R180 put the read data at the north end.
     - sign-off setup at SS on the routed run full-1, in which no column-read path is among the two failing endpoints
   * - DR-13
     - low
     - A round trip of 82 cycles with 64 outstanding gives 0.78 line per cycle, below the
       channel's peak.
     - Full rate is stated for a round trip of at most 60 cycles, and 64 / (R + 4) lines per
       cycle beyond it.
     - ``+test=workload``, ``+test=long_trip``
   * - DR-14
     - low
     - Fed over its whole M9 straps, the block shows a small drop while the bumps that feed it
       add more.
     - The supplies are fed at bump positions on M9, one per rail every 40 um each way.
     - sign-off IR drop check with those sources on run full-1: VDD within 3%, VSS at 3.37% near the east macro, listed as open
   * - DR-15
     - low
     - Signals were routed on M2 to M7 against M1 to M7, and the latency budget was said to have
       no spare stage where it has one.
     - M1 to M7 with M1 for pin access, four of the five cycles used.
     - ``scripts/check_floorplan.tcl`` in CI
   * - R2-1
     - high
     - Ring frames had no start marker, so a ring reset in mid-traffic could leave nodes out of
       step with the frame boundaries for good.
     - A frame is seven consecutive valid bytes followed by an idle cycle, partial frames are
       discarded, and a node waits for an idle cycle after its reset.
     - ``+test=ring``
   * - R2-2
     - medium
     - A core reset changed the held data of a handshake while the ring domain was capturing
       it, so a mirror or a configuration write could take a value that never existed.
     - The held data registers have no reset and their clock-gate enables are left out of the
       reset OR.
     - ``+test=reset_sweep``, and the sign-off crossings check
