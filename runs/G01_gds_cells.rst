.. ============================================================================
.. G01_gds_cells.rst
.. Library cells of the assembled GDS defined once
.. ============================================================================

=====================================
G01 Library cells in the GDS, once
=====================================

The stream of R05 passed the partition's GDS to the flow's DEF stream-out
together with the kit's standard-cell and SRAM files. A GDS read into a
layout that already holds a cell of the same name adds its shapes to that
cell, so every standard cell and SRAM that both levels use held each shape
twice. The same effect had a second cause that showed only when the cells
were counted: the three SRAM files share sub-cells, and read into one layout
those sub-cells got their shapes two or three times, in the partition's GDS
as well.

The check ``check-gds-cells`` compares every cell of a GDS that the kit
defines with the kit's own file, shape count per layer. On the GDS of R05 it
found 370 of 393 kit cells different. A few of them are shown below (shapes on
all layers).

========================================  =====  ========  ========  =========
Cell                                      Kit    R05 top   S03 top   S03 part
========================================  =====  ========  ========  =========
``sg13g2_buf_1``                          44     88        44        44
``sg13g2_sdfrbpq_1``                      247    494       247       247
``sg13g2_inv_1``                          44     88        44        44
``sg13g2_nand2_1``                        56     112       56        56
``sg13g2_fill_8``                         30     60        30        30
``RM_IHPSG13_2P_256x32_c2_bm_bist``       969    1,938     969       969
``RM_IHPSG13_1P_512x64_c2_bm_bist``       1,288  2,576     1,288     1,288
``RM_IHPSG13_1P_256x32_c2_bm_bist``       677    1,354     677       677
``RSC_IHPSG13_FILL1`` (SRAM sub-cell)     14     84        14        14
kit cells that differ                     \-     370/393   0/357     0/356
========================================  =====  ========  ========  =========

Each level's stream now reads the standard cells alone and leaves the SRAMs
and, at the top, the partition empty. ``scripts/gds/merge.py`` then fills
them: each SRAM and its sub-cells from the first SRAM file that defines
them, and the partition's own cells from its GDS. A cell that the partition
shares with the top is compared with the top's and the merge fails if they
differ. A flattened XOR of the old and the new top GDS found no difference on
any layer, so the fix removed only the repeated shapes. The top's DRC and
LVS in S03 read the new GDS and passed.

The check's selftest doubles ``sg13g2_inv_1`` in a copy of the top and gives
it a missing layout, and the merge's selftest gives it a partition whose
``sg13g2_inv_1`` lacks one shape. All three fail as they must.

Not checked: the kit's own SRAM files were taken as they are. Two of them
build one shared bit-cell sub-cell from vias of different names, and some
shared cells differ in label alignment, so the merge compares those cells
flattened and their labels by string and position.
