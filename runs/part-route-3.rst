.. =============================================================================
.. part-route-3.rst  Partition with moved budgets and a denser grid
.. =============================================================================

part-route-3: partition with moved budgets and a denser grid
============================================================

The partition was rebuilt from synthesis at commit d9cf2f7 with the port
budgets of the Galeras-PB specification, section 13.6, as moved after
tile-route-1, M5 straps over every SRAM and the core's M5 straps at 5.4 um
(``make route-part gds-part``, ``make PART_VIEW_STAGE=finish part-views``,
8 threads). The route stage took 355 s with no router or antenna violation,
against 733 s in part-route-2; the command inputs' hold budget of 25 ps left
fewer hold buffers in the pin channel. The ECO stage found setup and hold met.
It was signed off whole (``signoff run signoff/gpb_part.toml -j 4 --record``,
2,944 s) at commit ff02b0f, before the ``error_bits`` run existed.

A trial with only the SRAMs' own straps (at the core's old 10.8 um pitch)
moved the worst drop from the link SRAM to a clock buffer in an SRAM channel,
1.15% on VDD and 1.34% on VSS, which the halved pitch then cured.

The table gives the sign-off figures next to those of part-route-2.

==============================  ================  ================  ========
Figure                          part-route-2      part-route-3      Limit
==============================  ================  ================  ========
Setup slack, func, SS           +32.8 ps          +10.8 ps          met
Hold slack, func, FF            +13.4 ps          +12.4 ps          met
Hold slack, shift, FF           +13.4 ps          +9.5 ps           met
Static IR drop                  1.034%            0.624%            1.0%
Router violations, DRC          0, 0              0, 0              0
Cells, synthesized and placed   24,967, 33,605    25,072, 34,017    50,000
SLVT share                      2.9%              4.7%              35%
Utilization (sign-off)          57.8%             57.8%
Line and branch coverage        94.7%, 90.7%      99.6%, 99.3%
Mutants, all and control        21/30, 13/20      25/30, 19/20      85%, 70%
Power, workload                 60.5 mW           60.5 mW
==============================  ================  ================  ========

Every check passed except mutants::

    FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL gpb_part (not signed off): 26 passed; failed: mutants

Of the five survivors, three (two stuck bits of the error-injection flip
and the second-bit select) are caught by the ``error_bits`` run, added later
as an extra bench of both configurations. The link SRAM's write-mask mutant
inverts a padding bit that is always written as 0 and never read, and the
link queue's newest-entry mutant needs two link writes to one row of one
bank in a cycle, which the commit rule rules out; neither is caught. A run
of ``--only mutants`` with the extra bench is recorded in the README. The
sign-off notes that the part_id multicycle paths rest on the project's own
proof, which ``make static-ids`` gives on the tile netlist.

Second whole run
----------------

The same layout was signed off whole again at commit f3bc252, after the
``error_bits`` injections joined the end of the ``errors`` run (``signoff run
signoff/gpb_part.toml -j 14 --record``, 1,147 s, 6.1 GB peak). Every check
passed::

    PASS  mutants      2 of 2 items passed, 855 s
    PASS  drc          3 of 3 items passed, 736 s (the deck on 46 of the die's 228 windows)
    SIGNOFF PASS gpb_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Mutants: 28 of 30 (93.3%) and 19 of 20 (95%) by the design bench alone. The
survivors are the link SRAM's padding write-mask bit (16), the link queue's
newest-entry choice (30) and, among the control mutants, the ring node's held
write flag stuck at 1 (106), with which a read also clears the counter it
reads. The errors run now reads every counter twice and fails on a
hand-made copy of that mutant (commit c21db5a); sign-off's mutants check was
not run again on it. The recorded figures (runs/signoff.csv) did not change:
setup +10.8 ps, hold +9.5 ps, 60.47 mW.
