.. ============================================================================
.. R02_first_floorplan.rst
.. First partition floorplan below the starting utilization
.. ============================================================================

==============================
R02 First partition floorplan
==============================

The first floorplan used the plan's partition core of 1,500 x 940 um, which
had been sized for 18,000 cells of about 355,000 um2. Both levels were
placed and met timing with margin (partition +0.856 ns, top +1.046 ns, TNS
0), and a trial global route showed no overflow (10% and 13% of the routing
resources used).

The partition, however, started below its target. The floorplan reported::

    [INFO IFP-0102] Core area:                      1405710.029 um^2
    [INFO IFP-0103] Total instances area:            648188.610 um^2
    [INFO IFP-0104] Effective utilization:                0.461

With the scan flops swapped in, the placer counted 295,072 um2 of movable
cells, so the core held 687,000 um2 in all, 48.9% of it. The synthesized
cells are smaller than the estimate (281,103 um2 with scan flops, ties
apart, against 355,000), while the SRAMs are as planned.

The fix was to size the core from the measured area. At 53%, 673,227 um2
of cells and SRAMs need 1,270,240 um2. The width stays at 1,500 um, set by
the two two-port SRAMs side by side (1,405.66 um), so the core became
1,500 x 847 um. The die keeps its 3,100 x 2,480 um outline, because the
top's SRAM row (2,974.62 um) and the two partition columns fix its width at
the 1.25:1 ratio, and the top strip grows from 510 to 696 um.

===============================  ============  ============
Partition figure                 R02           R03
===============================  ============  ============
core (um)                        1,500 x 940   1,500 x 847
utilization at the start         48.9%         53.3%
placed WNS (ns)                  +0.856        +0.661
===============================  ============  ============
