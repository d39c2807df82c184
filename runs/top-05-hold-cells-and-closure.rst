Top: hold cells on late paths and a closure stage
=================================================

These runs take the top from the frozen RTL (with the arbiter of commit 9fa596e) to GDS on the
views of slice run s5 (see the slice's clock slew record). Times are at SS with 5% derates and
propagated clocks, hold at FF unless SS is named. Sign-off figures come from
``signoff run signoff/l2_top.toml --only slack`` on the same layout, or from the whole run named.
Paths into the slices rest on their views, whose SRAM arcs are typical only, and are estimates.

Cause
-----

Sign-off of t5 missed setup by 24.7 ps on four endpoints. The worst ends in two hold cells:

::

    u_slice4/err_valid (clk to output 368 ps) -> 10 repeaters over about 640 um -> AO332, OR3, AO32
      -> hold65114 (HB2xp67, 40 ps) -> hold68955 (HB3xp67, 58 ps) -> u_error_log.log_overflow/D   -24.7 ps

The hold slack at that pin was 99.8 ps at FF at sign-off, so the 100 ps of hold cells, placed by
the hold repair at global route, were not needed on the routed wires. Timed on sign-off's own SPEF,
the router's timer read the same -25.1 ps; on the router's extraction it read +16.2 ps. The two
extractions agree within 2% on each net's resistance, but the router's reads the long net behind
``load_slew24799`` (2 kohm, 37 fF) 30 ps faster. Over the 692 endpoints that both timings list,
sign-off read 5.8 ps better on average and up to 11.4 ps worse (the evict and miss skids of
``u_column1``, +5.8 to +8.0 ps in the flow, -3.8 to -0.9 ps at sign-off).

Fixes
-----

- After detailed routing and extraction, the route stage removes hold cells with one load on
  paths with under 20 ps of setup slack, latest first and one at a time, while the hold slack
  through each stays over 25 ps without it. Timing is updated after each removal, so of a chain
  only as many go as its hold slack allows. The edits are placed and routed, and the repair on
  extracted routes follows.
- The repair on extracted routes aims for 15 ps of setup instead of 0.
- A closure stage (``make top-eco``) repairs slew and load on the extracted routes of the routed
  top with scan_en free, routes the edits and mends the markers, and stops on any marker or limit
  violation left.

The first try (t6) also removed hold cells with several loads. One of them drove part of the
scan_en tree, and with the repair's rounds spent on setup, a BUFx5 was left driving 32 SE pins
across the strip at 1.1 ns of slew. t7 removes only cells with one load, and still left that net:
the repair on extracted routes cut its limit count from 3,823 to 465 pins (with a tenth in hand)
and ended on setup. The closure stage of t8 repairs the limits alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells removed
     - Final setup, flow (ps)
     - Final hold FF, flow (ps)
     - Sign-off setup / hold (ps)
     - Cells
   * - t5
     - last revision
     - none
     - -2.1
     - +14.3
     - -24.7 / +0.02
     - 99,775
   * - t6
     - removal, 15 ps setup aim
     - 53 of 364
     - +17.0
     - +8.0
     - +7.7 / +7.9 (SE slew open)
     - 93,234
   * - t7
     - removal of one-load cells only
     - 51 of 353
     - +14.8
     - +14.0
     - not run (SE slew open)
     - 100,811
   * - t8
     - closure stage: limit repair without crosstalk cures, then timing
     - 51 of 353 (route stage of t7)
     - +14.4
     - +14.1
     - +7.5 / +10.9 (whole run)
     - 100,835

The closure stage's first version kept the router's cures for crosstalk in the limit repair. They
buffered 120 nets into and over the slices, and setup fell from +16.0 ps to -124 ps, so the stage
stopped. Without the cures, the repair fixed 10 slew violations with 16 buffers; routing the edits
left two SE pins at 347 and 357 ps, so the stage repairs again with a wider margin while any limit
is left, then repairs timing without a further limit repair and mends the markers.

On t8 sign-off read setup +7.5 ps at SS (``u_slice0/evict_line[9]`` to
``u_column0.u_evict.skid_data[139]``), where the flow read +14.4 ps, and hold +10.9 ps at FF
(``scan_in[210]`` to ``u_column1.slice_response[1].stored_response[77]/SI``). The removal of hold
cells and the 15 ps aim were judged on t6 and t8 only. t8 was built by ``make top-gds`` in three
calls, as the scripts changed (t6 from synthesis, t7 from the route stage, t8 from the closure
stage), and with the committed files make finds every stage of it up to date.
