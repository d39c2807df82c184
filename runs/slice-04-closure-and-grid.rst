Slice: closure stage and M5 straps
==================================

These runs start from the RTL of commit 596b216 and the flow of run 11. Times are at SS with 5%
derates, 10% on the SRAMs and propagated clocks. Sign-off figures come from
``signoff run ... --only slack,electrical`` or ``--only ir`` on the same layout. Paths that touch an
SRAM, and the IR figures, rest on the SRAMs' typical-only views and are estimates.

Closure stage
-------------

A stage between routing and fill now repairs the routed slice on its extracted wires
(``make slice-eco``). Its first version read the constraints before any extraction and loaded SS
and FF only. The register that the port budgets count from was then picked on unloaded clock
nets, and hold repair padded inputs that sign-off, with its own pick, read as late:

::

    fill_data[48] -> hold30574 -> hold30575 -> hold37257 -> input77 -> u_miss_unit.staged[48]   -6.1 ps

Sign-off read -6.1 ps on 78 ends (TNS -0.17 ns). The stage now loads SS, TT and FF, as sign-off
does, extracts, and reads the constraints again before the repair. The same routed database then
passed sign-off's slack check with +2.6 ps of setup and +11.9 ps of hold.

IR drop at the tag macros
-------------------------

Sign-off read 1.45% on VDD and 1.48% on VSS against the 1.0% share, at the tag macros
(fakeram7_64x28, 4.2 mW each by the workload). Every tag macro dropped 8.8 to 10.2 mV and every
data macro under 2 mV. Above ``u_tag_a0`` six M5 to M6 crossings carried 6.7 mA, up to 2.2 mA
each, through two V5 cuts (11.8 ohm a cut in sign-off's table). The M5 straps now stand every
2.7 um instead of 5.4 um, which doubles the crossings above each macro. M5 was 35% used at global
route, so the straps cost little room.

The denser straps left 56 clock-gate SE pins over the 320 ps slew limit at SS (435 ps at most),
because the repair on extracted routes took scan_en at its case value and left its tree alone.
The closure stage now frees scan_en from its case value before the repair, so that it sees that
tree and the hold on the scan inputs, which sign-off judges in shift mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final stage WNS (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - IR VDD
     - Slew misses
   * - s1
     - closure stage, constraints read before extraction
     - -18.5
     - -6.1 (78 ends)
     - +11.6
     - not run
     - 0
   * - s2
     - constraints read after extraction, SS, TT and FF
     - -18.6
     - +2.6
     - +11.9
     - 1.45% (10.2 mV)
     - not run
   * - s3 (scratch)
     - M5 straps every 2.7 um
     - -0.5
     - +3.9
     - +10.4
     - 0.95% (6.7 mV)
     - 56 at SS
   * - s4
     - scan_en free during the repair
     - -0.5
     - +4.1
     - +10.2
     - see the whole run
     - 0

The final stage reads the port budgets against its own pick of reference register, with SS and FF
loaded, so its WNS on the evict outputs differs from sign-off's by up to 20 ps.
