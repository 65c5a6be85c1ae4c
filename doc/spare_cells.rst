===========
Spare cells
===========

The low-power revision's partition and release 1.4's top carry spare cells in the base layers,
for a later fix that changes metal and vias only. They serve no present function, and the cell
counts give them apart. Each group holds the same cells:

==============  ===================  =====  ============================================
Kind            Cell                 Count  Instance names in group g
==============  ===================  =====  ============================================
NAND2           NAND2x1_ASAP7_75t_R  2      spare_g_nand0, spare_g_nand1
NOR2            NOR2x1_ASAP7_75t_R   2      spare_g_nor0, spare_g_nor1
Inverter        INVx1_ASAP7_75t_R    2      spare_g_inv0, spare_g_inv1
AOI22           AOI22x1_ASAP7_75t_R  1      spare_g_aoi0
XOR2            XOR2x1_ASAP7_75t_R   1      spare_g_xor0
Buffer          BUFx4_ASAP7_75t_R    1      spare_g_buf0
Scan flip-flop  SDFHx1_ASAP7_75t_R   2      spare_g_flop0, spare_g_flop1
Tie low         TIELOx1_ASAP7_75t_R  1      spare_tie_g, driving net spare_g_tie
==============  ===================  =====  ============================================

Every logic input of a group, and the flops' D, SI and SE, is on the net of the group's tie
cell, and every output is open. The flops' CLK pins are on a leaf of clk beside the group,
which the clock tree built like that of any register, so a flop put to use needs no new clock
wiring. The flops are on no scan chain. A fix takes a cell's inputs off the tie net and
connects them, and its output, to the nets it needs; the cells stand FIRM at their sites.

Groups lie at the centre of the standard-cell area of each tile of a grid over the core: 9 by
4 tiles in the partition, of which the four tiles that the memories fill hold none, and 13 by 2
over the top's spine. No point of a partition's cell area is farther than 25 um from a group.
The tables give each group's centre in the level's own coordinates, from the final layouts.
They are written by ``make spare-doc SPARE_DOC_UPDATE=1`` from the spare-cell check of the
final DEFs, and ``make spare-doc`` holds them to the layouts.

Partition (garut_row_lane)
==========================

.. spare groups of the partition, generated

=====  ==============  ========================================
Group  Centre x, y um  Clock leaf net
=====  ==============  ========================================
0      10.6, 13.6      clknet_leaf_51_clk
1      29.9, 13.6      clknet_leaf_66_clk
2      49.0, 13.6      clknet_leaf_69_clk
3      68.3, 13.6      clknet_leaf_70_clk
4      87.4, 13.5      clknet_leaf_98_clk
5      106.7, 13.6     clknet_leaf_129_clk
6      125.9, 13.4     clknet_leaf_154_clk
7      145.0, 13.6     clknet_leaf_159_clk
8      164.3, 13.6     clknet_leaf_159_clk
9      10.6, 38.4      clknet_leaf_54_clk
10     29.9, 38.4      clknet_leaf_65_clk
11     49.0, 38.4      clknet_leaf_65_clk
12     68.3, 38.4      clknet_leaf_77_clk
13     87.4, 38.4      clknet_leaf_113_clk
14     106.3, 36.4     clknet_leaf_141_clk
15     125.9, 38.2     clknet_leaf_158_clk
16     145.0, 38.4     clknet_leaf_158_clk
17     163.2, 36.6     clknet_leaf_160_clk
18     44.7, 62.2      clknet_leaf_49_clk
19     90.6, 62.8      clknet_leaf_148_clk
20     102.8, 63.2     clknet_leaf_149_clk
21     125.9, 63.3     clknet_leaf_151_clk
22     145.0, 63.3     clknet_leaf_161_clk
23     159.5, 63.3     clknet_leaf_161_clk
24     44.0, 88.1      clknet_leaf_49_clk
25     90.9, 88.1      clknet_leaf_150_clk
26     102.8, 88.0     clknet_leaf_150_clk
27     125.9, 88.1     clknet_leaf_146_clk
28     145.0, 88.1     clknet_leaf_146_clk
29     159.5, 88.1     clknet_leaf_161_clk
=====  ==============  ========================================

.. end of the partition's spare groups

Top (garut_ecc)
===============

.. spare groups of the top, generated

=====  ==============  ========================================
Group  Centre x, y um  Clock leaf net
=====  ==============  ========================================
0      6.7, 116.7      clknet_leaf_40_clk
1      44.0, 116.7     clknet_leaf_46_clk
2      70.4, 116.8     clknet_leaf_46_clk
3      98.2, 116.8     clknet_leaf_49_clk
4      126.0, 116.8    clknet_leaf_55_clk
5      153.7, 116.8    clknet_leaf_59_clk
6      181.5, 116.2    clknet_leaf_68_clk
7      209.2, 116.8    clknet_leaf_83_clk
8      236.9, 116.8    clknet_leaf_91_clk
9      264.7, 116.7    clknet_leaf_110_clk
10     292.5, 116.8    clknet_leaf_106_clk
11     317.8, 111.4    clknet_leaf_112_clk
12     348.0, 109.2    clknet_leaf_113_clk
13     6.7, 138.7      clknet_leaf_39_clk
14     44.0, 138.6     clknet_leaf_45_clk
15     70.4, 138.7     clknet_leaf_48_clk
16     98.2, 138.7     clknet_leaf_49_clk
17     126.0, 138.6    clknet_leaf_58_clk
18     153.7, 138.7    clknet_leaf_59_clk
19     181.4, 139.1    clknet_leaf_66_clk
20     209.2, 138.7    clknet_leaf_78_clk
21     236.9, 138.7    clknet_leaf_93_clk
22     264.7, 138.6    clknet_leaf_104_clk
23     292.5, 138.7    clknet_leaf_111_clk
24     317.8, 144.0    clknet_leaf_113_clk
25     348.0, 146.2    clknet_leaf_113_clk
=====  ==============  ========================================

.. end of the top's spare groups

