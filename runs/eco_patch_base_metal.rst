Metal change patch, run b14-metal
=================================

Written by ``scripts/eco_report.py`` from the routed database of run ``b14-metal``.
The patch uses 94 spares and changes 131 nets, whose wires
occupy 31 windows of 10 um. The sign-off DRC checked 9 of them.

.. list-table:: Spares used and left
   :header-rows: 1

   * - Region
     - Type
     - Used
     - Left
   * - array band
     - ``AO21x1``
     - 6
     - 18
   * - array band
     - ``AO22x1``
     - 0
     - 12
   * - array band
     - ``BUFx2``
     - 0
     - 24
   * - array band
     - ``HB1xp67``
     - 0
     - 24
   * - array band
     - ``INVx1``
     - 8
     - 40
   * - array band
     - ``NAND2xp5``
     - 2
     - 46
   * - array band
     - ``NOR2xp33``
     - 10
     - 38
   * - array band
     - ``OA21x2``
     - 4
     - 20
   * - array band
     - ``SDFHx1``
     - 5
     - 19
   * - array band
     - ``TIEHIx1``
     - 0
     - 12
   * - array band
     - ``TIELOx1``
     - 0
     - 12
   * - array band
     - ``XOR2xp5``
     - 0
     - 12
   * - bank channel 0
     - ``AO21x1``
     - 0
     - 4
   * - bank channel 0
     - ``AO22x1``
     - 0
     - 2
   * - bank channel 0
     - ``BUFx2``
     - 0
     - 4
   * - bank channel 0
     - ``HB1xp67``
     - 0
     - 4
   * - bank channel 0
     - ``INVx1``
     - 0
     - 8
   * - bank channel 0
     - ``NAND2xp5``
     - 0
     - 8
   * - bank channel 0
     - ``NOR2xp33``
     - 0
     - 8
   * - bank channel 0
     - ``OA21x2``
     - 0
     - 4
   * - bank channel 0
     - ``SDFHx1``
     - 0
     - 4
   * - bank channel 0
     - ``TIEHIx1``
     - 0
     - 2
   * - bank channel 0
     - ``TIELOx1``
     - 0
     - 2
   * - bank channel 0
     - ``XOR2xp5``
     - 0
     - 2
   * - bank channel 1
     - ``AO21x1``
     - 0
     - 4
   * - bank channel 1
     - ``AO22x1``
     - 0
     - 2
   * - bank channel 1
     - ``BUFx2``
     - 0
     - 4
   * - bank channel 1
     - ``HB1xp67``
     - 0
     - 4
   * - bank channel 1
     - ``INVx1``
     - 0
     - 8
   * - bank channel 1
     - ``NAND2xp5``
     - 0
     - 8
   * - bank channel 1
     - ``NOR2xp33``
     - 0
     - 8
   * - bank channel 1
     - ``OA21x2``
     - 0
     - 4
   * - bank channel 1
     - ``SDFHx1``
     - 0
     - 4
   * - bank channel 1
     - ``TIEHIx1``
     - 0
     - 2
   * - bank channel 1
     - ``TIELOx1``
     - 0
     - 2
   * - bank channel 1
     - ``XOR2xp5``
     - 0
     - 2
   * - bank channel 2
     - ``AO21x1``
     - 0
     - 4
   * - bank channel 2
     - ``AO22x1``
     - 0
     - 2
   * - bank channel 2
     - ``BUFx2``
     - 0
     - 4
   * - bank channel 2
     - ``HB1xp67``
     - 0
     - 4
   * - bank channel 2
     - ``INVx1``
     - 0
     - 8
   * - bank channel 2
     - ``NAND2xp5``
     - 0
     - 8
   * - bank channel 2
     - ``NOR2xp33``
     - 0
     - 8
   * - bank channel 2
     - ``OA21x2``
     - 0
     - 4
   * - bank channel 2
     - ``SDFHx1``
     - 0
     - 4
   * - bank channel 2
     - ``TIEHIx1``
     - 0
     - 2
   * - bank channel 2
     - ``TIELOx1``
     - 0
     - 2
   * - bank channel 2
     - ``XOR2xp5``
     - 0
     - 2
   * - bank channel 3
     - ``AO21x1``
     - 0
     - 4
   * - bank channel 3
     - ``AO22x1``
     - 0
     - 2
   * - bank channel 3
     - ``BUFx2``
     - 0
     - 4
   * - bank channel 3
     - ``HB1xp67``
     - 0
     - 4
   * - bank channel 3
     - ``INVx1``
     - 0
     - 8
   * - bank channel 3
     - ``NAND2xp5``
     - 0
     - 8
   * - bank channel 3
     - ``NOR2xp33``
     - 0
     - 8
   * - bank channel 3
     - ``OA21x2``
     - 0
     - 4
   * - bank channel 3
     - ``SDFHx1``
     - 0
     - 4
   * - bank channel 3
     - ``TIEHIx1``
     - 0
     - 2
   * - bank channel 3
     - ``TIELOx1``
     - 0
     - 2
   * - bank channel 3
     - ``XOR2xp5``
     - 0
     - 2
   * - operation register
     - ``AO21x1``
     - 1
     - 3
   * - operation register
     - ``AO22x1``
     - 0
     - 2
   * - operation register
     - ``BUFx2``
     - 0
     - 3
   * - operation register
     - ``HB1xp67``
     - 0
     - 3
   * - operation register
     - ``INVx1``
     - 5
     - 3
   * - operation register
     - ``NAND2xp5``
     - 0
     - 6
   * - operation register
     - ``NOR2xp33``
     - 7
     - 1
   * - operation register
     - ``OA21x2``
     - 3
     - 1
   * - operation register
     - ``SDFHx1``
     - 6
     - 0
   * - operation register
     - ``TIEHIx1``
     - 0
     - 1
   * - operation register
     - ``TIELOx1``
     - 0
     - 1
   * - operation register
     - ``XOR2xp5``
     - 0
     - 2
   * - register block
     - ``AO21x1``
     - 4
     - 0
   * - register block
     - ``AO22x1``
     - 0
     - 2
   * - register block
     - ``BUFx2``
     - 0
     - 3
   * - register block
     - ``HB1xp67``
     - 0
     - 3
   * - register block
     - ``INVx1``
     - 8
     - 0
   * - register block
     - ``NAND2xp5``
     - 6
     - 0
   * - register block
     - ``NOR2xp33``
     - 8
     - 0
   * - register block
     - ``OA21x2``
     - 4
     - 0
   * - register block
     - ``SDFHx1``
     - 6
     - 0
   * - register block
     - ``TIEHIx1``
     - 1
     - 0
   * - register block
     - ``TIELOx1``
     - 0
     - 1
   * - register block
     - ``XOR2xp5``
     - 0
     - 2

.. list-table:: Patch cells
   :header-rows: 1

   * - Patch cell
     - Spare
     - Place (um)
   * - ``_130_``
     - ``spare_band_0_0_ao21_0``
     - 18.6, 85.7
   * - ``_131_``
     - ``spare_band_0_0_ao21_1``
     - 20.1, 85.7
   * - ``_088_``
     - ``spare_band_0_0_inv_0``
     - 16.7, 86.0
   * - ``_117_``
     - ``spare_band_0_0_inv_1``
     - 18.8, 84.6
   * - ``_112_``
     - ``spare_band_0_0_inv_2``
     - 17.1, 84.6
   * - ``_085_``
     - ``spare_band_0_0_inv_3``
     - 18.9, 85.7
   * - ``_124_``
     - ``spare_band_0_0_nand2_3``
     - 20.1, 85.2
   * - ``_140_``
     - ``spare_band_0_0_nor2_0``
     - 19.9, 85.2
   * - ``_139_``
     - ``spare_band_0_0_nor2_1``
     - 17.3, 85.5
   * - ``_136_``
     - ``spare_band_0_0_nor2_2``
     - 17.4, 86.3
   * - ``_111_``
     - ``spare_band_0_0_nor2_3``
     - 17.2, 86.5
   * - ``_141_``
     - ``spare_band_0_0_oa21_0``
     - 19.8, 85.7
   * - ``_151_``
     - ``spare_band_0_0_oa21_1``
     - 20.3, 85.5
   * - ``drop_operation[5]$_DFF_P_``
     - ``spare_band_0_0_sdfh_0``
     - 18.1, 85.5
   * - ``u_fault.opcode[0]$_SDFFE_PN0P_``
     - ``spare_band_0_0_sdfh_1``
     - 19.5, 85.5
   * - ``_133_``
     - ``spare_band_0_1_ao21_0``
     - 53.2, 86.0
   * - ``_134_``
     - ``spare_band_0_1_ao21_1``
     - 53.1, 84.9
   * - ``_152_``
     - ``spare_band_0_1_nor2_2``
     - 51.1, 86.0
   * - ``_132_``
     - ``spare_band_1_0_ao21_0``
     - 20.0, 119.5
   * - ``_116_``
     - ``spare_band_1_0_ao21_1``
     - 18.8, 119.5
   * - ``_083_``
     - ``spare_band_1_0_inv_0``
     - 17.4, 120.0
   * - ``_094_``
     - ``spare_band_1_0_inv_1``
     - 18.3, 119.7
   * - ``_101_``
     - ``spare_band_1_0_inv_2``
     - 18.2, 119.7
   * - ``_089_``
     - ``spare_band_1_0_inv_3``
     - 18.5, 119.7
   * - ``_118_``
     - ``spare_band_1_0_nand2_0``
     - 20.4, 118.9
   * - ``_120_``
     - ``spare_band_1_0_nor2_0``
     - 20.2, 119.5
   * - ``_115_``
     - ``spare_band_1_0_nor2_1``
     - 18.5, 118.9
   * - ``_137_``
     - ``spare_band_1_0_nor2_2``
     - 18.7, 118.9
   * - ``_114_``
     - ``spare_band_1_0_nor2_3``
     - 18.1, 118.9
   * - ``_147_``
     - ``spare_band_1_0_oa21_0``
     - 20.5, 119.2
   * - ``_113_``
     - ``spare_band_1_0_oa21_1``
     - 19.2, 119.5
   * - ``drop_operation[1]$_DFF_P_``
     - ``spare_band_1_0_sdfh_0``
     - 18.0, 119.2
   * - ``drop_operation[0]$_DFF_P_``
     - ``spare_band_1_0_sdfh_1``
     - 19.4, 119.2
   * - ``_156_``
     - ``spare_band_1_1_nor2_3``
     - 50.7, 118.9
   * - ``u_fault.valid$_SDFFE_PN0P_``
     - ``spare_band_1_1_sdfh_0``
     - 50.7, 119.2
   * - ``_135_``
     - ``spare_operation_register_ao21_3``
     - 30.5, 132.4
   * - ``_090_``
     - ``spare_operation_register_inv_0``
     - 28.8, 134.3
   * - ``_091_``
     - ``spare_operation_register_inv_1``
     - 30.2, 133.2
   * - ``_092_``
     - ``spare_operation_register_inv_2``
     - 29.9, 136.5
   * - ``_100_``
     - ``spare_operation_register_inv_5``
     - 34.7, 133.8
   * - ``_093_``
     - ``spare_operation_register_inv_6``
     - 33.4, 134.3
   * - ``_148_``
     - ``spare_operation_register_nor2_0``
     - 30.3, 131.4
   * - ``_153_``
     - ``spare_operation_register_nor2_1``
     - 30.7, 134.3
   * - ``_146_``
     - ``spare_operation_register_nor2_2``
     - 30.0, 131.6
   * - ``_145_``
     - ``spare_operation_register_nor2_3``
     - 30.0, 131.4
   * - ``_150_``
     - ``spare_operation_register_nor2_5``
     - 31.3, 131.1
   * - ``_155_``
     - ``spare_operation_register_nor2_6``
     - 30.5, 135.1
   * - ``_143_``
     - ``spare_operation_register_nor2_7``
     - 30.7, 130.5
   * - ``_158_``
     - ``spare_operation_register_oa21_0``
     - 31.2, 133.2
   * - ``_157_``
     - ``spare_operation_register_oa21_1``
     - 30.9, 133.2
   * - ``_154_``
     - ``spare_operation_register_oa21_3``
     - 30.5, 133.2
   * - ``drop_operation[3]$_DFF_P_``
     - ``spare_operation_register_sdfh_0``
     - 31.1, 132.7
   * - ``drop_operation[6]$_DFF_P_``
     - ``spare_operation_register_sdfh_1``
     - 32.6, 132.4
   * - ``drop_operation[2]$_DFF_P_``
     - ``spare_operation_register_sdfh_2``
     - 31.3, 132.4
   * - ``u_fault.rule$_SDFFE_PN0P_``
     - ``spare_operation_register_sdfh_3``
     - 32.5, 133.2
   * - ``drop_operation[4]$_DFF_P_``
     - ``spare_operation_register_sdfh_4``
     - 31.1, 133.0
   * - ``u_fault.opcode[3]$_SDFFE_PN0P_``
     - ``spare_operation_register_sdfh_5``
     - 32.5, 133.0
   * - ``_126_``
     - ``spare_register_block_ao21_0``
     - 7.1, 90.0
   * - ``_127_``
     - ``spare_register_block_ao21_1``
     - 7.9, 89.8
   * - ``_128_``
     - ``spare_register_block_ao21_2``
     - 7.5, 89.5
   * - ``_129_``
     - ``spare_register_block_ao21_3``
     - 4.8, 90.3
   * - ``_096_``
     - ``spare_register_block_inv_0``
     - 6.7, 90.6
   * - ``_086_``
     - ``spare_register_block_inv_1``
     - 7.5, 91.1
   * - ``_087_``
     - ``spare_register_block_inv_2``
     - 7.2, 91.1
   * - ``_095_``
     - ``spare_register_block_inv_3``
     - 7.0, 90.6
   * - ``_098_``
     - ``spare_register_block_inv_4``
     - 6.5, 90.6
   * - ``_084_``
     - ``spare_register_block_inv_5``
     - 8.2, 90.6
   * - ``_097_``
     - ``spare_register_block_inv_6``
     - 6.8, 90.3
   * - ``_099_``
     - ``spare_register_block_inv_7``
     - 7.2, 89.5
   * - ``_103_``
     - ``spare_register_block_nand2_0``
     - 7.0, 90.3
   * - ``_122_``
     - ``spare_register_block_nand2_1``
     - 7.3, 88.2
   * - ``_104_``
     - ``spare_register_block_nand2_2``
     - 7.1, 89.2
   * - ``_110_``
     - ``spare_register_block_nand2_3``
     - 7.5, 88.4
   * - ``_107_``
     - ``spare_register_block_nand2_4``
     - 7.7, 88.7
   * - ``_106_``
     - ``spare_register_block_nand2_5``
     - 8.2, 88.7
   * - ``_108_``
     - ``spare_register_block_nor2_0``
     - 5.2, 90.0
   * - ``_123_``
     - ``spare_register_block_nor2_1``
     - 3.7, 89.2
   * - ``_142_``
     - ``spare_register_block_nor2_2``
     - 3.5, 89.0
   * - ``_125_``
     - ``spare_register_block_nor2_3``
     - 4.8, 88.2
   * - ``_105_``
     - ``spare_register_block_nor2_4``
     - 4.2, 91.1
   * - ``_119_``
     - ``spare_register_block_nor2_5``
     - 4.4, 90.0
   * - ``_102_``
     - ``spare_register_block_nor2_6``
     - 5.4, 90.6
   * - ``_109_``
     - ``spare_register_block_nor2_7``
     - 6.6, 88.2
   * - ``_149_``
     - ``spare_register_block_oa21_0``
     - 4.5, 89.8
   * - ``_144_``
     - ``spare_register_block_oa21_1``
     - 4.1, 90.3
   * - ``_121_``
     - ``spare_register_block_oa21_2``
     - 6.8, 89.8
   * - ``_138_``
     - ``spare_register_block_oa21_3``
     - 5.5, 90.0
   * - ``u_fault.opcode[1]$_SDFFE_PN0P_``
     - ``spare_register_block_sdfh_0``
     - 4.9, 89.0
   * - ``u_fault.field[2]$_SDFFE_PN0P_``
     - ``spare_register_block_sdfh_1``
     - 6.5, 88.7
   * - ``u_fault.opcode[2]$_SDFFE_PN0P_``
     - ``spare_register_block_sdfh_2``
     - 5.1, 88.7
   * - ``u_fault.field[0]$_SDFFE_PN0P_``
     - ``spare_register_block_sdfh_3``
     - 6.3, 89.2
   * - ``u_fault.illegal$_SDFFE_PN0P_``
     - ``spare_register_block_sdfh_4``
     - 4.9, 89.2
   * - ``u_fault.field[1]$_SDFFE_PN0P_``
     - ``spare_register_block_sdfh_5``
     - 6.3, 89.0
   * - ``revision[0]``
     - ``spare_register_block_tiehi_0``
     - 6.7, 90.9

.. list-table:: Changed nets and their 10 um windows (column, row from the die's origin)
   :header-rows: 1

   * - Net
     - Windows
   * - ``_000820_``
     - 1 11, 2 11, 2 12, 3 12 checked, 4 12
   * - ``_000821_``
     - 1 11, 1 12, 2 12
   * - ``_000878_``
     - 0 8, 0 9
   * - ``_000903_``
     - 0 8, 0 9
   * - ``_001065_``
     - 1 9, 1 10, 1 11
   * - ``_001066_``
     - 0 9, 0 11, 1 9, 1 10, 1 11
   * - ``_002080_``
     - 0 9
   * - ``_002081_``
     - 0 9
   * - ``_002082_``
     - 0 8, 0 9
   * - ``_002083_``
     - 0 9
   * - ``_002084_``
     - 0 9
   * - ``_008777_``
     - 2 12, 2 13
   * - ``_008778_``
     - 2 12, 2 13, 3 13 checked
   * - ``_008779_``
     - 2 13
   * - ``_008780_``
     - 2 13, 3 13 checked
   * - ``_009469_``
     - 0 8, 0 9, 1 8, 1 9, 2 8 checked, 2 9 checked, 2 10, 2 11, 3 11, 3 12 checked, 3 13 checked, 4 11, 5 8, 5 9 checked, 5 10 checked, 5 11
   * - ``_009779_``
     - 0 8, 0 9
   * - ``_009780_``
     - 0 8, 0 9
   * - ``_009782_``
     - 0 8, 0 9
   * - ``_010812_``
     - 0 8, 1 8, 2 8 checked, 3 8, 3 9, 3 10 checked, 3 11, 3 12 checked, 3 13 checked
   * - ``_010818_``
     - 0 9
   * - ``_010819_``
     - 0 8, 0 9
   * - ``_010821_``
     - 0 8
   * - ``_010822_``
     - 0 8, 0 9
   * - ``_010823_``
     - 0 9, 1 8, 1 9
   * - ``_010824_``
     - 0 9, 1 9, 2 8 checked, 2 9 checked
   * - ``_010825_``
     - 0 9, 1 9, 1 10, 1 11, 2 9 checked, 2 10, 2 11
   * - ``_010826_``
     - 0 8, 0 9, 1 8, 2 8 checked, 3 8, 4 8 checked, 5 8
   * - ``_010827_``
     - 1 8, 1 9, 2 8 checked, 3 8, 4 8 checked, 5 8
   * - ``eco_fault_net_0``
     - 1 8, 1 9, 1 10, 1 11, 2 8 checked
   * - ``eco_fault_net_1``
     - 0 8, 0 9
   * - ``eco_fault_net_10``
     - 1 11, 2 11, 3 11, 3 12 checked, 3 13 checked
   * - ``eco_fault_net_11``
     - 1 11, 2 11, 3 11, 3 12 checked, 3 13 checked
   * - ``eco_fault_net_12``
     - 0 8, 0 9
   * - ``eco_fault_net_13``
     - 0 8, 0 9
   * - ``eco_fault_net_14``
     - 0 9, 1 9, 1 10, 1 11
   * - ``eco_fault_net_15``
     - 0 8, 0 9, 1 8, 2 8 checked, 3 8, 4 8 checked, 5 8
   * - ``eco_fault_net_16``
     - 0 8, 1 8
   * - ``eco_fault_net_17``
     - 1 11, 2 11, 3 11, 3 12 checked, 3 13 checked
   * - ``eco_fault_net_18``
     - 1 8, 1 9, 1 10, 1 11
   * - ``eco_fault_net_19``
     - 0 8, 0 9
   * - ``eco_fault_net_2``
     - 0 8, 1 8, 1 9
   * - ``eco_fault_net_20``
     - 0 9
   * - ``eco_fault_net_21``
     - 0 8, 0 9
   * - ``eco_fault_net_22``
     - 0 8, 0 9
   * - ``eco_fault_net_23``
     - 0 8, 1 8, 1 9, 1 10, 1 11
   * - ``eco_fault_net_24``
     - 0 8, 0 9
   * - ``eco_fault_net_25``
     - 0 8, 1 8, 2 8 checked
   * - ``eco_fault_net_26``
     - 0 8
   * - ``eco_fault_net_27``
     - 0 8, 1 8, 1 9, 1 10, 1 11
   * - ``eco_fault_net_28``
     - 1 8
   * - ``eco_fault_net_29``
     - 1 8, 1 9, 1 10, 1 11, 2 11
   * - ``eco_fault_net_3``
     - 0 9
   * - ``eco_fault_net_30``
     - 1 11, 2 11, 3 11, 3 12 checked, 3 13 checked
   * - ``eco_fault_net_31``
     - 0 8, 0 9, 0 10, 0 11, 1 11
   * - ``eco_fault_net_32``
     - 1 8, 1 9, 1 10, 1 11, 2 8 checked
   * - ``eco_fault_net_33``
     - 1 8, 1 9, 1 10, 1 11, 2 11, 2 13, 3 11, 3 12 checked, 3 13 checked, 4 11, 5 11
   * - ``eco_fault_net_34``
     - 1 8, 2 8 checked, 3 8, 3 9, 3 10 checked, 3 11, 3 12 checked, 3 13 checked
   * - ``eco_fault_net_35``
     - 0 8, 0 9, 1 8, 1 10, 2 8 checked, 2 9 checked, 2 10, 2 11, 2 12, 2 13, 3 8, 3 13 checked, 4 8 checked, 5 8
   * - ``eco_fault_net_36``
     - 0 8, 0 9
   * - ``eco_fault_net_37``
     - 0 8, 1 8, 1 9, 2 9 checked, 2 10, 2 11
   * - ``eco_fault_net_38``
     - 0 8
   * - ``eco_fault_net_39``
     - 0 8
   * - ``eco_fault_net_4``
     - 0 9
   * - ``eco_fault_net_40``
     - 0 8, 1 8, 2 8 checked
   * - ``eco_fault_net_41``
     - 0 8, 1 8, 2 8 checked
   * - ``eco_fault_net_42``
     - 0 8, 0 9, 1 8, 1 9, 1 10, 1 11, 2 8 checked, 2 9 checked, 2 10, 2 11, 3 8, 3 11, 3 12 checked, 3 13 checked, 4 8 checked, 5 8
   * - ``eco_fault_net_43``
     - 0 8, 0 9
   * - ``eco_fault_net_44``
     - 0 8, 0 9
   * - ``eco_fault_net_45``
     - 0 8
   * - ``eco_fault_net_46``
     - 0 9
   * - ``eco_fault_net_47``
     - 0 9, 1 8, 1 9
   * - ``eco_fault_net_48``
     - 0 9, 1 8, 1 9, 2 8 checked
   * - ``eco_fault_net_49``
     - 0 9, 1 9, 2 9 checked, 2 10, 2 11
   * - ``eco_fault_net_5``
     - 1 8, 2 8 checked, 3 8, 4 8 checked, 5 8
   * - ``eco_fault_net_50``
     - 0 8, 0 9, 1 8, 2 8 checked, 3 8, 4 8 checked, 5 8
   * - ``eco_fault_net_51``
     - 0 8, 0 9, 1 8, 1 9, 2 8 checked, 3 8, 4 8 checked, 5 8
   * - ``eco_fault_net_52``
     - 0 9, 1 9, 2 9 checked, 3 9, 3 10 checked, 3 11, 3 12 checked, 3 13 checked
   * - ``eco_fault_net_53``
     - 0 8, 0 9, 1 8
   * - ``eco_fault_net_54``
     - 0 9, 0 10, 0 11, 1 11
   * - ``eco_fault_net_55``
     - 0 8
   * - ``eco_fault_net_56``
     - 1 8
   * - ``eco_fault_net_57``
     - 1 8
   * - ``eco_fault_net_58``
     - 1 8
   * - ``eco_fault_net_59``
     - 0 8, 0 9
   * - ``eco_fault_net_6``
     - 1 11, 1 12, 1 13 checked, 2 13, 3 13 checked
   * - ``eco_fault_net_60``
     - 0 9, 0 10, 0 11, 0 12, 0 13, 1 13 checked, 2 12, 2 13, 3 13 checked
   * - ``eco_fault_net_61``
     - 0 8, 0 9
   * - ``eco_fault_net_62``
     - 2 11, 2 12, 3 12 checked, 3 13 checked
   * - ``eco_fault_net_63``
     - 2 11, 2 12, 2 13, 3 13 checked
   * - ``eco_fault_net_64``
     - 0 8, 0 9, 0 10, 0 11, 1 11, 2 11
   * - ``eco_fault_net_65``
     - 0 8, 0 9, 0 10, 0 11, 0 12, 0 13, 1 13 checked, 2 13, 3 13 checked
   * - ``eco_fault_net_66``
     - 0 8
   * - ``eco_fault_net_67``
     - 2 8 checked, 2 9 checked, 2 10, 2 11, 2 12, 2 13, 3 13 checked
   * - ``eco_fault_net_68``
     - 2 8 checked, 2 9 checked, 2 10, 2 11, 2 12, 2 13, 3 13 checked
   * - ``eco_fault_net_69``
     - 3 8, 3 9, 3 10 checked, 3 11, 3 12 checked, 3 13 checked, 4 8 checked, 5 8
   * - ``eco_fault_net_7``
     - 2 13, 3 13 checked
   * - ``eco_fault_net_70``
     - 3 13 checked
   * - ``eco_fault_net_71``
     - 0 8, 0 9, 0 10, 0 11, 0 12, 0 13, 1 13 checked, 2 13, 3 13 checked
   * - ``eco_fault_net_72``
     - 3 13 checked
   * - ``eco_fault_net_73``
     - 3 11, 3 12 checked, 3 13 checked, 4 11, 5 11
   * - ``eco_fault_net_74``
     - 3 13 checked
   * - ``eco_fault_net_75``
     - 3 11, 3 12 checked, 3 13 checked, 4 11, 5 11
   * - ``eco_fault_net_8``
     - 3 13 checked
   * - ``eco_fault_net_9``
     - 1 11, 1 12, 1 13 checked, 2 13
   * - ``rst_n``
     - 0 8, 0 9
   * - ``scan_spare_band_0_0_sdfh_0_QN``
     - 1 8, 2 8 checked, 3 8, 3 9, 3 10 checked, 3 11, 3 12 checked, 3 13 checked
   * - ``scan_spare_band_0_0_sdfh_1_QN``
     - 1 8, 2 8 checked
   * - ``scan_spare_band_1_0_sdfh_0_QN``
     - 1 11
   * - ``scan_spare_band_1_0_sdfh_1_QN``
     - 1 8, 1 10, 1 11, 2 8 checked, 2 9 checked, 2 10, 2 11
   * - ``scan_spare_band_1_1_sdfh_0_QN``
     - 3 11, 3 12 checked, 3 13 checked, 4 11, 5 11
   * - ``scan_spare_operation_register_sdfh_0_QN``
     - 3 11, 3 12 checked, 3 13 checked, 4 11, 5 11
   * - ``scan_spare_operation_register_sdfh_1_QN``
     - 3 13 checked
   * - ``scan_spare_operation_register_sdfh_2_QN``
     - 2 11, 3 11, 3 12 checked, 3 13 checked
   * - ``scan_spare_operation_register_sdfh_3_QN``
     - 1 8, 2 8 checked, 3 8, 3 9, 3 10 checked, 3 11, 3 12 checked, 3 13 checked
   * - ``scan_spare_operation_register_sdfh_4_QN``
     - 2 13, 3 13 checked
   * - ``scan_spare_operation_register_sdfh_5_QN``
     - 1 12, 2 11, 2 12, 3 11, 3 12 checked, 3 13 checked
   * - ``scan_spare_register_block_sdfh_0_QN``
     - 0 8, 0 9, 1 8
   * - ``scan_spare_register_block_sdfh_1_QN``
     - 0 8, 0 9, 1 8, 2 8 checked, 3 8, 4 8 checked, 5 8
   * - ``scan_spare_register_block_sdfh_2_QN``
     - 0 8, 0 9
   * - ``scan_spare_register_block_sdfh_3_QN``
     - 0 8, 1 8, 2 8 checked, 2 11, 2 12, 2 13, 3 8, 3 9, 3 10 checked, 3 11, 3 12 checked
   * - ``scan_spare_register_block_sdfh_4_QN``
     - 0 8, 0 9, 1 9, 2 9 checked, 3 9, 3 10 checked, 3 11, 3 12 checked, 3 13 checked
   * - ``scan_spare_register_block_sdfh_5_QN``
     - 0 8, 0 9
   * - ``spare_band_0_0_tie``
     - 1 8, 2 8 checked
   * - ``spare_band_0_1_tie``
     - 5 8
   * - ``spare_band_1_0_tie``
     - 1 11, 2 11
   * - ``spare_band_1_1_tie``
     - 5 11
   * - ``spare_operation_register_tie``
     - 2 13, 3 13 checked
   * - ``spare_register_block_tie``
     - 0 8, 0 9
   * - ``u_regs.revision_bits\[0\].revision_bit.value``
     - 0 9
   * - ``u_sequencer.column_exists``
     - 1 11, 2 11, 2 12, 3 12 checked, 4 12
