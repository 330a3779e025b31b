.. ============================================================================
.. A01_antenna.rst
.. Strict antenna check of the assembled top GDS
.. ============================================================================

=====================================
A01 Strict antenna check, assembled
=====================================

The router's antenna check and the sign-off command's judge a net by the
antenna areas that the partition's abstract states. The PDK's KLayout deck
sees the real shapes, but it decides once per net, with every layer joined,
whether a diode protects it. A net part is then judged against the
with-diode limit (Ant.e, 20,000) as soon as any diode is joined anywhere,
even one that only a higher metal reaches. During manufacture metal L is
etched while only the layers up to L exist.

``make antenna-strict`` runs the PDK's cumulative rules (Ant.b and Ant.e
for metal, Ant.d and Ant.f for vias, limits read from the PDK's rule file at
run time) in a stricter form written for this project. It joins the layers
one at a time in manufacturing order, extracts the nets again at each step,
and credits a diode (over 0.16 um2 of diffusion) and a gate only where they
are joined at or below the layer being judged. A part with no diode so
joined is held to the no-diode limit (Ant.b 200, Ant.d 20). Its selftest
builds a gate on a 400 um Metal2 wire whose diode is joined only on Metal3,
which fails the check (240.36 against 200) and passes the PDK's deck.

The check was run on three top GDS files, each with the partitions inside:
the assembled GDS of R05, the GDS of S03, and a copy of the S03 GDS with the
111 diodes at the partition inputs taken out. Each run took 13 to 15 minutes
on four threads and up to 6 GB.

.. list-table::
   :header-rows: 1

   * - Worst ratio without a diode (limit)
     - R05
     - S03
     - S03 without input diodes
   * - Metal2 (200)
     - 195.17
     - 161.35
     - 161.35
   * - Metal3 (200)
     - 198.64
     - 197.73
     - 197.73
   * - Metal4 (200)
     - 199.93
     - 199.76
     - 395.59
   * - Metal5 (200)
     - 192.77
     - 139.90
     - 1,086.94
   * - TopMetal1 (200)
     - 188.52
     - 199.97
     - 199.97
   * - worst via ratio (20)
     - 2.94
     - 2.94
     - 4.88
   * - worst with a diode (20,000)
     - 13,892
     - 14,516
     - 14,516
   * - net parts over a limit
     - 0
     - 0
     - 50 (100 gates)
   * - PDK deck markers
     - 0
     - 0
     - 0

The S03 run gave the worst cumulative ratio of every layer, with and without
a diode joined at or below it, and ended as below::

    layer        no diode   limit             at (um)       diode   limit             at (um)   over
    Metal1          47.37     200       2768.1, 115.5       22.45   20000       1385.9, 288.1      0
    Via1            0.463      20        1563.7, 20.5       0.758     500       1235.5, 174.7      0
    Metal2         161.35     200       100.0, 1396.1      163.63   20000       1548.1, 681.4      0
    Via2            1.111      20       2806.6, 104.5       0.999     500       1315.3, 307.2      0
    Metal3         197.73     200        295.6, 218.2      599.09   20000       390.3, 1152.3      0
    Via3            1.322      20       1624.5, 161.5       1.322     500        815.7, 222.0      0
    Metal4         199.76     200       3014.0, 156.0     1014.01   20000       1544.3, 677.6      0
    Via4            1.399      20        594.3, 844.5       1.653     500        804.5, 708.1      0
    Metal5         139.90     200        815.2, 210.9     1618.62   20000       1542.8, 690.7      0
    TopVia1         2.938      20        815.2, 210.9       4.884     500       2533.5, 708.1      0
    TopMetal1      199.97     200        815.2, 210.9    14516.10   20000      2161.5, 1617.1      0
    TopVia2         2.938      20        815.2, 210.9       4.884     500       2533.5, 708.1      0
    TopMetal2      199.97     200        815.2, 210.9    14516.10   20000      2161.5, 1617.1      0

    CHECK PASS antenna_strict: 3707782 gate shapes, every net part under its limit,
        closest without a diode 199.97 against 200 at TopMetal1

The R05 layout, whose far partitions' inputs had no diode, did not break the
rule in this form either. Its worst parts without a diode stayed under 200
by margins of 0.07 to 11.5, as the router's check and repair had left them
working from the pins' gate areas in the abstract. No diode protected those
inputs, so nothing but the routing of the day kept them there. In S03 the
partition protects each of its inputs itself. With those diodes taken out,
50 net parts at the partition pins of all four instances break the rule on
Metal5 and Metal4 (worst 1,086.94 at ``u_part2/dn_data[36]``, 1,015.84 at
``u_part1/dn_data[40]``), while the PDK's deck still finds nothing. The
input diodes therefore carry the protection that the finding asked for.

The closest parts in S03 (199.97 on TopMetal1 at the top's input port
``usr_data[1]``, 199.76 on Metal4 and 197.73 on Metal3 at top buffers) are
nets of the top that the router's repair brought just under the limit. They
pass, with no margin to spare. The ports of the block end at its pins, so
the chip's wire to a pin adds its own area to these figures (Moosilauke-FDIC
Integration, section 2.2).

Not checked: Ant.a, Ant.c and Ant.g to Ant.i, which the PDK's deck judges in
sign-off. A failing gate inside an SRAM is named only as one of its input
nets.
