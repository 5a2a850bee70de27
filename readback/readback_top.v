// Read-back top of the block, written by readback/make_top.py from the block's LEF
module readback_top (
    clk,
    west_d_rst_n,
    west_d_qr_valid,
    west_d_qr_data_0,
    west_d_qr_data_1,
    west_d_qr_data_2,
    west_d_qr_data_3,
    west_d_qr_data_4,
    west_d_qr_data_5,
    west_d_qr_data_6,
    west_d_qr_data_7,
    west_d_qr_data_8,
    west_d_qr_data_9,
    west_d_qr_data_10,
    west_d_qr_data_11,
    west_d_qr_data_12,
    west_d_qr_data_13,
    west_d_qr_data_14,
    west_d_qr_data_15,
    west_d_qr_data_16,
    west_d_qr_data_17,
    west_d_qr_data_18,
    west_d_qr_data_19,
    west_d_qr_data_20,
    west_d_qr_data_21,
    west_d_qr_data_22,
    west_d_qr_data_23,
    west_d_qr_data_24,
    west_d_qr_data_25,
    west_d_qr_data_26,
    west_d_qr_data_27,
    west_d_qr_data_28,
    west_d_qr_data_29,
    west_d_qr_data_30,
    west_d_qr_data_31,
    west_d_qr_data_32,
    west_d_qr_data_33,
    west_d_qr_data_34,
    west_d_qr_data_35,
    west_d_qr_data_36,
    west_d_qr_data_37,
    west_d_qr_data_38,
    west_d_qr_data_39,
    west_d_qr_data_40,
    west_d_qr_data_41,
    west_d_qr_data_42,
    west_d_qr_data_43,
    west_d_qr_data_44,
    west_d_qr_data_45,
    west_d_qr_data_46,
    west_d_qr_data_47,
    west_d_qr_data_48,
    west_d_qr_data_49,
    west_d_qr_data_50,
    west_d_qr_data_51,
    west_d_qr_data_52,
    west_d_qr_data_53,
    west_d_qr_data_54,
    west_d_qr_data_55,
    west_d_qr_data_56,
    west_d_qr_data_57,
    west_d_qr_data_58,
    west_d_qr_data_59,
    west_d_qr_data_60,
    west_d_qr_data_61,
    west_d_qr_data_62,
    west_d_qr_data_63,
    west_d_qr_data_64,
    west_d_qr_data_65,
    west_d_qr_data_66,
    west_d_qr_data_67,
    west_d_qr_data_68,
    west_d_qr_data_69,
    west_d_qr_data_70,
    west_d_qr_data_71,
    west_d_qr_data_72,
    west_d_qr_data_73,
    west_d_qr_data_74,
    west_d_qr_data_75,
    west_d_qr_data_76,
    west_d_qr_data_77,
    west_d_qr_data_78,
    west_d_qr_data_79,
    west_d_qr_data_80,
    west_d_qr_data_81,
    west_d_qr_data_82,
    west_d_qr_data_83,
    west_d_qr_data_84,
    west_d_qr_data_85,
    west_d_qr_data_86,
    west_d_qr_data_87,
    west_d_qr_data_88,
    west_d_qr_data_89,
    west_d_qr_data_90,
    west_d_qr_data_91,
    west_d_qr_data_92,
    west_d_qr_data_93,
    west_d_qr_data_94,
    west_d_qr_data_95,
    west_d_qr_data_96,
    west_d_qr_data_97,
    west_d_qr_data_98,
    west_d_qr_data_99,
    west_d_qr_data_100,
    west_d_qr_data_101,
    west_d_qr_data_102,
    west_d_qr_data_103,
    west_d_qr_data_104,
    west_d_qr_data_105,
    west_d_qr_data_106,
    west_d_qr_data_107,
    west_d_qr_data_108,
    west_d_qr_data_109,
    west_d_qr_data_110,
    west_d_qr_data_111,
    west_d_qr_data_112,
    west_d_qr_data_113,
    west_d_qr_data_114,
    west_d_qr_data_115,
    west_d_qr_data_116,
    west_d_qr_data_117,
    west_d_qr_data_118,
    west_d_qr_data_119,
    west_d_qr_data_120,
    west_d_qr_data_121,
    west_d_qr_data_122,
    west_d_qr_data_123,
    west_d_qr_data_124,
    west_d_qr_data_125,
    west_d_qr_data_126,
    west_d_qr_data_127,
    west_q_qr_ready,
    west_d_pri_valid,
    west_d_pri_data_0,
    west_d_pri_data_1,
    west_d_pri_data_2,
    west_d_pri_data_3,
    west_d_pri_data_4,
    west_d_pri_data_5,
    west_d_pri_data_6,
    west_d_pri_data_7,
    west_d_pri_data_8,
    west_d_pri_data_9,
    west_d_pri_data_10,
    west_d_pri_data_11,
    west_d_pri_data_12,
    west_d_pri_data_13,
    west_d_pri_data_14,
    west_d_pri_data_15,
    west_d_pri_data_16,
    west_d_pri_data_17,
    west_d_pri_data_18,
    west_d_pri_data_19,
    west_d_pri_data_20,
    west_d_pri_data_21,
    west_d_pri_data_22,
    west_d_pri_data_23,
    west_d_pri_data_24,
    west_d_pri_data_25,
    west_d_pri_data_26,
    west_d_pri_data_27,
    west_d_pri_data_28,
    west_d_pri_data_29,
    west_d_pri_data_30,
    west_d_pri_data_31,
    west_d_pri_data_32,
    west_d_pri_data_33,
    west_d_pri_data_34,
    west_d_pri_data_35,
    west_d_pri_data_36,
    west_d_pri_data_37,
    west_d_pri_data_38,
    west_d_pri_data_39,
    west_d_pri_data_40,
    west_d_pri_data_41,
    west_d_pri_data_42,
    west_d_pri_data_43,
    west_d_pri_data_44,
    west_d_pri_data_45,
    west_d_pri_data_46,
    west_d_pri_data_47,
    west_d_pri_data_48,
    west_d_pri_data_49,
    west_d_pri_data_50,
    west_d_pri_data_51,
    west_d_pri_data_52,
    west_d_pri_data_53,
    west_d_pri_data_54,
    west_d_pri_data_55,
    west_d_pri_data_56,
    west_d_pri_data_57,
    west_d_pri_data_58,
    west_d_pri_data_59,
    west_d_pri_data_60,
    west_d_pri_data_61,
    west_d_pri_data_62,
    west_d_pri_data_63,
    west_d_pri_data_64,
    west_d_pri_data_65,
    west_d_pri_data_66,
    west_d_pri_data_67,
    west_d_pri_data_68,
    west_d_pri_data_69,
    west_d_pri_data_70,
    west_d_pri_data_71,
    west_d_pri_data_72,
    west_d_pri_data_73,
    west_d_pri_data_74,
    west_d_pri_data_75,
    west_d_pri_data_76,
    west_d_pri_data_77,
    west_d_pri_data_78,
    west_d_pri_data_79,
    west_d_pri_data_80,
    west_d_pri_data_81,
    west_d_pri_data_82,
    west_d_pri_data_83,
    west_d_pri_data_84,
    west_d_pri_data_85,
    west_d_pri_data_86,
    west_d_pri_data_87,
    west_d_pri_data_88,
    west_d_pri_data_89,
    west_d_pri_data_90,
    west_d_pri_data_91,
    west_d_pri_data_92,
    west_d_pri_data_93,
    west_d_pri_data_94,
    west_d_pri_data_95,
    west_d_pri_data_96,
    west_d_pri_data_97,
    west_d_pri_data_98,
    west_d_pri_data_99,
    west_d_pri_data_100,
    west_d_pri_data_101,
    west_d_pri_data_102,
    west_d_pri_data_103,
    west_d_pri_data_104,
    west_d_pri_data_105,
    west_d_pri_data_106,
    west_d_pri_data_107,
    west_d_pri_data_108,
    west_d_pri_data_109,
    west_d_pri_data_110,
    west_d_pri_data_111,
    west_d_pri_data_112,
    west_d_pri_data_113,
    west_d_pri_data_114,
    west_d_pri_data_115,
    west_d_pri_data_116,
    west_d_pri_data_117,
    west_d_pri_data_118,
    west_d_pri_data_119,
    west_d_pri_data_120,
    west_d_pri_data_121,
    west_d_pri_data_122,
    west_d_pri_data_123,
    west_d_pri_data_124,
    west_d_pri_data_125,
    west_d_pri_data_126,
    west_d_pri_data_127,
    west_d_pri_data_128,
    west_d_pri_data_129,
    west_d_pri_data_130,
    west_d_pri_data_131,
    west_d_pri_data_132,
    west_d_pri_data_133,
    west_d_pri_data_134,
    west_d_pri_data_135,
    west_d_pri_data_136,
    west_d_pri_data_137,
    west_d_pri_data_138,
    west_d_pri_data_139,
    west_d_pri_data_140,
    west_d_pri_data_141,
    west_d_pri_data_142,
    west_d_pri_data_143,
    west_d_pri_data_144,
    west_d_pri_data_145,
    west_d_pri_data_146,
    west_d_pri_data_147,
    west_d_pri_data_148,
    west_d_pri_data_149,
    west_d_pri_data_150,
    west_d_pri_data_151,
    west_d_pri_data_152,
    west_d_pri_data_153,
    west_d_pri_data_154,
    west_d_pri_data_155,
    west_d_pri_data_156,
    west_d_pri_data_157,
    west_d_pri_data_158,
    west_d_pri_data_159,
    west_d_pri_data_160,
    west_d_pri_data_161,
    west_d_pri_data_162,
    west_d_pri_data_163,
    west_d_pri_data_164,
    west_d_pri_data_165,
    west_d_pri_data_166,
    west_d_pri_data_167,
    west_d_pri_data_168,
    west_d_pri_data_169,
    west_d_pri_data_170,
    west_d_pri_data_171,
    west_d_pri_data_172,
    west_d_pri_data_173,
    west_d_pri_data_174,
    west_d_pri_data_175,
    west_d_pri_data_176,
    west_d_pri_data_177,
    west_d_pri_data_178,
    west_d_pri_data_179,
    west_d_pri_data_180,
    west_d_pri_data_181,
    west_d_pri_data_182,
    west_d_pri_data_183,
    west_d_pri_data_184,
    west_d_pri_data_185,
    west_d_pri_data_186,
    west_d_pri_data_187,
    west_d_pri_data_188,
    west_d_pri_data_189,
    west_d_pri_data_190,
    west_d_pri_data_191,
    west_d_pri_first,
    west_d_pri_tag_0,
    west_d_pri_tag_1,
    west_d_pri_tag_2,
    west_d_pri_tag_3,
    west_d_pri_tag_4,
    west_d_pri_tag_5,
    west_d_pri_tag_6,
    west_d_pri_tag_7,
    west_q_pri_ready,
    west_q_llr_valid,
    west_q_llr_data_0,
    west_q_llr_data_1,
    west_q_llr_data_2,
    west_q_llr_data_3,
    west_q_llr_data_4,
    west_q_llr_data_5,
    west_q_llr_data_6,
    west_q_llr_data_7,
    west_q_llr_data_8,
    west_q_llr_data_9,
    west_q_llr_data_10,
    west_q_llr_data_11,
    west_q_llr_data_12,
    west_q_llr_data_13,
    west_q_llr_data_14,
    west_q_llr_data_15,
    west_q_llr_data_16,
    west_q_llr_data_17,
    west_q_llr_data_18,
    west_q_llr_data_19,
    west_q_llr_data_20,
    west_q_llr_data_21,
    west_q_llr_data_22,
    west_q_llr_data_23,
    west_q_llr_data_24,
    west_q_llr_data_25,
    west_q_llr_data_26,
    west_q_llr_data_27,
    west_q_llr_data_28,
    west_q_llr_data_29,
    west_q_llr_data_30,
    west_q_llr_data_31,
    west_q_llr_data_32,
    west_q_llr_data_33,
    west_q_llr_data_34,
    west_q_llr_data_35,
    west_q_llr_data_36,
    west_q_llr_data_37,
    west_q_llr_data_38,
    west_q_llr_data_39,
    west_q_llr_data_40,
    west_q_llr_data_41,
    west_q_llr_data_42,
    west_q_llr_data_43,
    west_q_llr_data_44,
    west_q_llr_data_45,
    west_q_llr_data_46,
    west_q_llr_data_47,
    west_q_llr_data_48,
    west_q_llr_data_49,
    west_q_llr_data_50,
    west_q_llr_data_51,
    west_q_llr_data_52,
    west_q_llr_data_53,
    west_q_llr_data_54,
    west_q_llr_data_55,
    west_q_llr_data_56,
    west_q_llr_data_57,
    west_q_llr_data_58,
    west_q_llr_data_59,
    west_q_llr_data_60,
    west_q_llr_data_61,
    west_q_llr_data_62,
    west_q_llr_data_63,
    west_q_llr_data_64,
    west_q_llr_data_65,
    west_q_llr_data_66,
    west_q_llr_data_67,
    west_q_llr_data_68,
    west_q_llr_data_69,
    west_q_llr_data_70,
    west_q_llr_data_71,
    west_q_llr_data_72,
    west_q_llr_data_73,
    west_q_llr_data_74,
    west_q_llr_data_75,
    west_q_llr_data_76,
    west_q_llr_data_77,
    west_q_llr_data_78,
    west_q_llr_data_79,
    west_q_llr_data_80,
    west_q_llr_data_81,
    west_q_llr_data_82,
    west_q_llr_data_83,
    west_q_llr_data_84,
    west_q_llr_data_85,
    west_q_llr_data_86,
    west_q_llr_data_87,
    west_q_llr_data_88,
    west_q_llr_data_89,
    west_q_llr_data_90,
    west_q_llr_data_91,
    west_q_llr_data_92,
    west_q_llr_data_93,
    west_q_llr_data_94,
    west_q_llr_data_95,
    west_q_llr_data_96,
    west_q_llr_data_97,
    west_q_llr_data_98,
    west_q_llr_data_99,
    west_q_llr_data_100,
    west_q_llr_data_101,
    west_q_llr_data_102,
    west_q_llr_data_103,
    west_q_llr_data_104,
    west_q_llr_data_105,
    west_q_llr_data_106,
    west_q_llr_data_107,
    west_q_llr_data_108,
    west_q_llr_data_109,
    west_q_llr_data_110,
    west_q_llr_data_111,
    west_q_llr_data_112,
    west_q_llr_data_113,
    west_q_llr_data_114,
    west_q_llr_data_115,
    west_q_llr_data_116,
    west_q_llr_data_117,
    west_q_llr_data_118,
    west_q_llr_data_119,
    west_q_llr_data_120,
    west_q_llr_data_121,
    west_q_llr_data_122,
    west_q_llr_data_123,
    west_q_llr_data_124,
    west_q_llr_data_125,
    west_q_llr_data_126,
    west_q_llr_data_127,
    west_q_llr_data_128,
    west_q_llr_data_129,
    west_q_llr_data_130,
    west_q_llr_data_131,
    west_q_llr_data_132,
    west_q_llr_data_133,
    west_q_llr_data_134,
    west_q_llr_data_135,
    west_q_llr_data_136,
    west_q_llr_data_137,
    west_q_llr_data_138,
    west_q_llr_data_139,
    west_q_llr_data_140,
    west_q_llr_data_141,
    west_q_llr_data_142,
    west_q_llr_data_143,
    west_q_llr_data_144,
    west_q_llr_data_145,
    west_q_llr_data_146,
    west_q_llr_data_147,
    west_q_llr_data_148,
    west_q_llr_data_149,
    west_q_llr_data_150,
    west_q_llr_data_151,
    west_q_llr_data_152,
    west_q_llr_data_153,
    west_q_llr_data_154,
    west_q_llr_data_155,
    west_q_llr_data_156,
    west_q_llr_data_157,
    west_q_llr_data_158,
    west_q_llr_data_159,
    west_q_llr_data_160,
    west_q_llr_data_161,
    west_q_llr_data_162,
    west_q_llr_data_163,
    west_q_llr_data_164,
    west_q_llr_data_165,
    west_q_llr_data_166,
    west_q_llr_data_167,
    west_q_llr_data_168,
    west_q_llr_data_169,
    west_q_llr_data_170,
    west_q_llr_data_171,
    west_q_llr_data_172,
    west_q_llr_data_173,
    west_q_llr_data_174,
    west_q_llr_data_175,
    west_q_llr_data_176,
    west_q_llr_data_177,
    west_q_llr_data_178,
    west_q_llr_data_179,
    west_q_llr_data_180,
    west_q_llr_data_181,
    west_q_llr_data_182,
    west_q_llr_data_183,
    west_q_llr_data_184,
    west_q_llr_data_185,
    west_q_llr_data_186,
    west_q_llr_data_187,
    west_q_llr_data_188,
    west_q_llr_data_189,
    west_q_llr_data_190,
    west_q_llr_data_191,
    west_q_llr_echo,
    west_q_llr_last,
    west_d_llr_ready,
    west_d_test_mode,
    west_d_scan_en,
    west_d_scan_in_0,
    west_d_scan_in_1,
    west_d_scan_in_2,
    west_d_scan_in_3,
    west_d_scan_in_4,
    west_d_scan_in_5,
    west_d_scan_in_6,
    west_d_scan_in_7,
    west_d_scan_in_8,
    west_d_scan_in_9,
    west_d_scan_in_10,
    west_d_scan_in_11,
    west_d_scan_in_12,
    west_d_scan_in_13,
    west_d_scan_in_14,
    west_d_scan_in_15,
    west_d_scan_in_16,
    west_d_scan_in_17,
    west_d_scan_in_18,
    west_d_scan_in_19,
    west_d_scan_in_20,
    west_d_scan_in_21,
    west_d_scan_in_22,
    west_d_scan_in_23,
    west_q_scan_out_0,
    west_q_scan_out_1,
    west_q_scan_out_2,
    west_q_scan_out_3,
    west_q_scan_out_4,
    west_q_scan_out_5,
    west_q_scan_out_6,
    west_q_scan_out_7,
    west_q_scan_out_8,
    west_q_scan_out_9,
    west_q_scan_out_10,
    west_q_scan_out_11,
    west_q_scan_out_12,
    west_q_scan_out_13,
    west_q_scan_out_14,
    west_q_scan_out_15,
    west_q_scan_out_16,
    west_q_scan_out_17,
    west_q_scan_out_18,
    west_q_scan_out_19,
    west_q_scan_out_20,
    west_q_scan_out_21,
    west_q_scan_out_22,
    west_q_scan_out_23,
    west_d_bist_mode,
    west_d_bist_start,
    west_q_bist_done,
    west_q_bist_fail_0,
    west_q_bist_fail_1,
    west_q_bist_fail_2,
    west_q_bist_fail_3,
    west_q_bist_fail_4,
    west_q_bist_fail_5,
    west_q_bist_fail_6,
    west_q_bist_fail_7,
    west_q_bist_fail_8,
    west_q_bist_fail_9,
    west_q_bist_fail_10,
    west_q_bist_fail_11,
    west_q_bist_fail_12,
    west_q_bist_fail_13,
    west_q_bist_fail_14,
    west_q_bist_fail_15,
    west_q_bist_fail_16,
    west_q_bist_fail_17,
    west_q_bist_fail_18,
    west_q_bist_fail_19,
    west_q_bist_fail_20,
    west_q_bist_fail_21,
    west_q_bist_fail_22,
    west_q_bist_fail_23,
    west_q_bist_fail_24,
    west_q_bist_fail_25,
    west_q_bist_fail_26,
    west_q_bist_fail_27,
    west_q_bist_fail_28,
    west_q_bist_fail_29,
    west_q_bist_fail_30,
    west_q_bist_fail_31,
    west_q_bist_fail_32,
    west_q_bist_fail_33,
    east_d_rst_n,
    east_d_qr_valid,
    east_d_qr_data_0,
    east_d_qr_data_1,
    east_d_qr_data_2,
    east_d_qr_data_3,
    east_d_qr_data_4,
    east_d_qr_data_5,
    east_d_qr_data_6,
    east_d_qr_data_7,
    east_d_qr_data_8,
    east_d_qr_data_9,
    east_d_qr_data_10,
    east_d_qr_data_11,
    east_d_qr_data_12,
    east_d_qr_data_13,
    east_d_qr_data_14,
    east_d_qr_data_15,
    east_d_qr_data_16,
    east_d_qr_data_17,
    east_d_qr_data_18,
    east_d_qr_data_19,
    east_d_qr_data_20,
    east_d_qr_data_21,
    east_d_qr_data_22,
    east_d_qr_data_23,
    east_d_qr_data_24,
    east_d_qr_data_25,
    east_d_qr_data_26,
    east_d_qr_data_27,
    east_d_qr_data_28,
    east_d_qr_data_29,
    east_d_qr_data_30,
    east_d_qr_data_31,
    east_d_qr_data_32,
    east_d_qr_data_33,
    east_d_qr_data_34,
    east_d_qr_data_35,
    east_d_qr_data_36,
    east_d_qr_data_37,
    east_d_qr_data_38,
    east_d_qr_data_39,
    east_d_qr_data_40,
    east_d_qr_data_41,
    east_d_qr_data_42,
    east_d_qr_data_43,
    east_d_qr_data_44,
    east_d_qr_data_45,
    east_d_qr_data_46,
    east_d_qr_data_47,
    east_d_qr_data_48,
    east_d_qr_data_49,
    east_d_qr_data_50,
    east_d_qr_data_51,
    east_d_qr_data_52,
    east_d_qr_data_53,
    east_d_qr_data_54,
    east_d_qr_data_55,
    east_d_qr_data_56,
    east_d_qr_data_57,
    east_d_qr_data_58,
    east_d_qr_data_59,
    east_d_qr_data_60,
    east_d_qr_data_61,
    east_d_qr_data_62,
    east_d_qr_data_63,
    east_d_qr_data_64,
    east_d_qr_data_65,
    east_d_qr_data_66,
    east_d_qr_data_67,
    east_d_qr_data_68,
    east_d_qr_data_69,
    east_d_qr_data_70,
    east_d_qr_data_71,
    east_d_qr_data_72,
    east_d_qr_data_73,
    east_d_qr_data_74,
    east_d_qr_data_75,
    east_d_qr_data_76,
    east_d_qr_data_77,
    east_d_qr_data_78,
    east_d_qr_data_79,
    east_d_qr_data_80,
    east_d_qr_data_81,
    east_d_qr_data_82,
    east_d_qr_data_83,
    east_d_qr_data_84,
    east_d_qr_data_85,
    east_d_qr_data_86,
    east_d_qr_data_87,
    east_d_qr_data_88,
    east_d_qr_data_89,
    east_d_qr_data_90,
    east_d_qr_data_91,
    east_d_qr_data_92,
    east_d_qr_data_93,
    east_d_qr_data_94,
    east_d_qr_data_95,
    east_d_qr_data_96,
    east_d_qr_data_97,
    east_d_qr_data_98,
    east_d_qr_data_99,
    east_d_qr_data_100,
    east_d_qr_data_101,
    east_d_qr_data_102,
    east_d_qr_data_103,
    east_d_qr_data_104,
    east_d_qr_data_105,
    east_d_qr_data_106,
    east_d_qr_data_107,
    east_d_qr_data_108,
    east_d_qr_data_109,
    east_d_qr_data_110,
    east_d_qr_data_111,
    east_d_qr_data_112,
    east_d_qr_data_113,
    east_d_qr_data_114,
    east_d_qr_data_115,
    east_d_qr_data_116,
    east_d_qr_data_117,
    east_d_qr_data_118,
    east_d_qr_data_119,
    east_d_qr_data_120,
    east_d_qr_data_121,
    east_d_qr_data_122,
    east_d_qr_data_123,
    east_d_qr_data_124,
    east_d_qr_data_125,
    east_d_qr_data_126,
    east_d_qr_data_127,
    east_q_qr_ready,
    east_d_pri_valid,
    east_d_pri_data_0,
    east_d_pri_data_1,
    east_d_pri_data_2,
    east_d_pri_data_3,
    east_d_pri_data_4,
    east_d_pri_data_5,
    east_d_pri_data_6,
    east_d_pri_data_7,
    east_d_pri_data_8,
    east_d_pri_data_9,
    east_d_pri_data_10,
    east_d_pri_data_11,
    east_d_pri_data_12,
    east_d_pri_data_13,
    east_d_pri_data_14,
    east_d_pri_data_15,
    east_d_pri_data_16,
    east_d_pri_data_17,
    east_d_pri_data_18,
    east_d_pri_data_19,
    east_d_pri_data_20,
    east_d_pri_data_21,
    east_d_pri_data_22,
    east_d_pri_data_23,
    east_d_pri_data_24,
    east_d_pri_data_25,
    east_d_pri_data_26,
    east_d_pri_data_27,
    east_d_pri_data_28,
    east_d_pri_data_29,
    east_d_pri_data_30,
    east_d_pri_data_31,
    east_d_pri_data_32,
    east_d_pri_data_33,
    east_d_pri_data_34,
    east_d_pri_data_35,
    east_d_pri_data_36,
    east_d_pri_data_37,
    east_d_pri_data_38,
    east_d_pri_data_39,
    east_d_pri_data_40,
    east_d_pri_data_41,
    east_d_pri_data_42,
    east_d_pri_data_43,
    east_d_pri_data_44,
    east_d_pri_data_45,
    east_d_pri_data_46,
    east_d_pri_data_47,
    east_d_pri_data_48,
    east_d_pri_data_49,
    east_d_pri_data_50,
    east_d_pri_data_51,
    east_d_pri_data_52,
    east_d_pri_data_53,
    east_d_pri_data_54,
    east_d_pri_data_55,
    east_d_pri_data_56,
    east_d_pri_data_57,
    east_d_pri_data_58,
    east_d_pri_data_59,
    east_d_pri_data_60,
    east_d_pri_data_61,
    east_d_pri_data_62,
    east_d_pri_data_63,
    east_d_pri_data_64,
    east_d_pri_data_65,
    east_d_pri_data_66,
    east_d_pri_data_67,
    east_d_pri_data_68,
    east_d_pri_data_69,
    east_d_pri_data_70,
    east_d_pri_data_71,
    east_d_pri_data_72,
    east_d_pri_data_73,
    east_d_pri_data_74,
    east_d_pri_data_75,
    east_d_pri_data_76,
    east_d_pri_data_77,
    east_d_pri_data_78,
    east_d_pri_data_79,
    east_d_pri_data_80,
    east_d_pri_data_81,
    east_d_pri_data_82,
    east_d_pri_data_83,
    east_d_pri_data_84,
    east_d_pri_data_85,
    east_d_pri_data_86,
    east_d_pri_data_87,
    east_d_pri_data_88,
    east_d_pri_data_89,
    east_d_pri_data_90,
    east_d_pri_data_91,
    east_d_pri_data_92,
    east_d_pri_data_93,
    east_d_pri_data_94,
    east_d_pri_data_95,
    east_d_pri_data_96,
    east_d_pri_data_97,
    east_d_pri_data_98,
    east_d_pri_data_99,
    east_d_pri_data_100,
    east_d_pri_data_101,
    east_d_pri_data_102,
    east_d_pri_data_103,
    east_d_pri_data_104,
    east_d_pri_data_105,
    east_d_pri_data_106,
    east_d_pri_data_107,
    east_d_pri_data_108,
    east_d_pri_data_109,
    east_d_pri_data_110,
    east_d_pri_data_111,
    east_d_pri_data_112,
    east_d_pri_data_113,
    east_d_pri_data_114,
    east_d_pri_data_115,
    east_d_pri_data_116,
    east_d_pri_data_117,
    east_d_pri_data_118,
    east_d_pri_data_119,
    east_d_pri_data_120,
    east_d_pri_data_121,
    east_d_pri_data_122,
    east_d_pri_data_123,
    east_d_pri_data_124,
    east_d_pri_data_125,
    east_d_pri_data_126,
    east_d_pri_data_127,
    east_d_pri_data_128,
    east_d_pri_data_129,
    east_d_pri_data_130,
    east_d_pri_data_131,
    east_d_pri_data_132,
    east_d_pri_data_133,
    east_d_pri_data_134,
    east_d_pri_data_135,
    east_d_pri_data_136,
    east_d_pri_data_137,
    east_d_pri_data_138,
    east_d_pri_data_139,
    east_d_pri_data_140,
    east_d_pri_data_141,
    east_d_pri_data_142,
    east_d_pri_data_143,
    east_d_pri_data_144,
    east_d_pri_data_145,
    east_d_pri_data_146,
    east_d_pri_data_147,
    east_d_pri_data_148,
    east_d_pri_data_149,
    east_d_pri_data_150,
    east_d_pri_data_151,
    east_d_pri_data_152,
    east_d_pri_data_153,
    east_d_pri_data_154,
    east_d_pri_data_155,
    east_d_pri_data_156,
    east_d_pri_data_157,
    east_d_pri_data_158,
    east_d_pri_data_159,
    east_d_pri_data_160,
    east_d_pri_data_161,
    east_d_pri_data_162,
    east_d_pri_data_163,
    east_d_pri_data_164,
    east_d_pri_data_165,
    east_d_pri_data_166,
    east_d_pri_data_167,
    east_d_pri_data_168,
    east_d_pri_data_169,
    east_d_pri_data_170,
    east_d_pri_data_171,
    east_d_pri_data_172,
    east_d_pri_data_173,
    east_d_pri_data_174,
    east_d_pri_data_175,
    east_d_pri_data_176,
    east_d_pri_data_177,
    east_d_pri_data_178,
    east_d_pri_data_179,
    east_d_pri_data_180,
    east_d_pri_data_181,
    east_d_pri_data_182,
    east_d_pri_data_183,
    east_d_pri_data_184,
    east_d_pri_data_185,
    east_d_pri_data_186,
    east_d_pri_data_187,
    east_d_pri_data_188,
    east_d_pri_data_189,
    east_d_pri_data_190,
    east_d_pri_data_191,
    east_d_pri_first,
    east_d_pri_tag_0,
    east_d_pri_tag_1,
    east_d_pri_tag_2,
    east_d_pri_tag_3,
    east_d_pri_tag_4,
    east_d_pri_tag_5,
    east_d_pri_tag_6,
    east_d_pri_tag_7,
    east_q_pri_ready,
    east_q_llr_valid,
    east_q_llr_data_0,
    east_q_llr_data_1,
    east_q_llr_data_2,
    east_q_llr_data_3,
    east_q_llr_data_4,
    east_q_llr_data_5,
    east_q_llr_data_6,
    east_q_llr_data_7,
    east_q_llr_data_8,
    east_q_llr_data_9,
    east_q_llr_data_10,
    east_q_llr_data_11,
    east_q_llr_data_12,
    east_q_llr_data_13,
    east_q_llr_data_14,
    east_q_llr_data_15,
    east_q_llr_data_16,
    east_q_llr_data_17,
    east_q_llr_data_18,
    east_q_llr_data_19,
    east_q_llr_data_20,
    east_q_llr_data_21,
    east_q_llr_data_22,
    east_q_llr_data_23,
    east_q_llr_data_24,
    east_q_llr_data_25,
    east_q_llr_data_26,
    east_q_llr_data_27,
    east_q_llr_data_28,
    east_q_llr_data_29,
    east_q_llr_data_30,
    east_q_llr_data_31,
    east_q_llr_data_32,
    east_q_llr_data_33,
    east_q_llr_data_34,
    east_q_llr_data_35,
    east_q_llr_data_36,
    east_q_llr_data_37,
    east_q_llr_data_38,
    east_q_llr_data_39,
    east_q_llr_data_40,
    east_q_llr_data_41,
    east_q_llr_data_42,
    east_q_llr_data_43,
    east_q_llr_data_44,
    east_q_llr_data_45,
    east_q_llr_data_46,
    east_q_llr_data_47,
    east_q_llr_data_48,
    east_q_llr_data_49,
    east_q_llr_data_50,
    east_q_llr_data_51,
    east_q_llr_data_52,
    east_q_llr_data_53,
    east_q_llr_data_54,
    east_q_llr_data_55,
    east_q_llr_data_56,
    east_q_llr_data_57,
    east_q_llr_data_58,
    east_q_llr_data_59,
    east_q_llr_data_60,
    east_q_llr_data_61,
    east_q_llr_data_62,
    east_q_llr_data_63,
    east_q_llr_data_64,
    east_q_llr_data_65,
    east_q_llr_data_66,
    east_q_llr_data_67,
    east_q_llr_data_68,
    east_q_llr_data_69,
    east_q_llr_data_70,
    east_q_llr_data_71,
    east_q_llr_data_72,
    east_q_llr_data_73,
    east_q_llr_data_74,
    east_q_llr_data_75,
    east_q_llr_data_76,
    east_q_llr_data_77,
    east_q_llr_data_78,
    east_q_llr_data_79,
    east_q_llr_data_80,
    east_q_llr_data_81,
    east_q_llr_data_82,
    east_q_llr_data_83,
    east_q_llr_data_84,
    east_q_llr_data_85,
    east_q_llr_data_86,
    east_q_llr_data_87,
    east_q_llr_data_88,
    east_q_llr_data_89,
    east_q_llr_data_90,
    east_q_llr_data_91,
    east_q_llr_data_92,
    east_q_llr_data_93,
    east_q_llr_data_94,
    east_q_llr_data_95,
    east_q_llr_data_96,
    east_q_llr_data_97,
    east_q_llr_data_98,
    east_q_llr_data_99,
    east_q_llr_data_100,
    east_q_llr_data_101,
    east_q_llr_data_102,
    east_q_llr_data_103,
    east_q_llr_data_104,
    east_q_llr_data_105,
    east_q_llr_data_106,
    east_q_llr_data_107,
    east_q_llr_data_108,
    east_q_llr_data_109,
    east_q_llr_data_110,
    east_q_llr_data_111,
    east_q_llr_data_112,
    east_q_llr_data_113,
    east_q_llr_data_114,
    east_q_llr_data_115,
    east_q_llr_data_116,
    east_q_llr_data_117,
    east_q_llr_data_118,
    east_q_llr_data_119,
    east_q_llr_data_120,
    east_q_llr_data_121,
    east_q_llr_data_122,
    east_q_llr_data_123,
    east_q_llr_data_124,
    east_q_llr_data_125,
    east_q_llr_data_126,
    east_q_llr_data_127,
    east_q_llr_data_128,
    east_q_llr_data_129,
    east_q_llr_data_130,
    east_q_llr_data_131,
    east_q_llr_data_132,
    east_q_llr_data_133,
    east_q_llr_data_134,
    east_q_llr_data_135,
    east_q_llr_data_136,
    east_q_llr_data_137,
    east_q_llr_data_138,
    east_q_llr_data_139,
    east_q_llr_data_140,
    east_q_llr_data_141,
    east_q_llr_data_142,
    east_q_llr_data_143,
    east_q_llr_data_144,
    east_q_llr_data_145,
    east_q_llr_data_146,
    east_q_llr_data_147,
    east_q_llr_data_148,
    east_q_llr_data_149,
    east_q_llr_data_150,
    east_q_llr_data_151,
    east_q_llr_data_152,
    east_q_llr_data_153,
    east_q_llr_data_154,
    east_q_llr_data_155,
    east_q_llr_data_156,
    east_q_llr_data_157,
    east_q_llr_data_158,
    east_q_llr_data_159,
    east_q_llr_data_160,
    east_q_llr_data_161,
    east_q_llr_data_162,
    east_q_llr_data_163,
    east_q_llr_data_164,
    east_q_llr_data_165,
    east_q_llr_data_166,
    east_q_llr_data_167,
    east_q_llr_data_168,
    east_q_llr_data_169,
    east_q_llr_data_170,
    east_q_llr_data_171,
    east_q_llr_data_172,
    east_q_llr_data_173,
    east_q_llr_data_174,
    east_q_llr_data_175,
    east_q_llr_data_176,
    east_q_llr_data_177,
    east_q_llr_data_178,
    east_q_llr_data_179,
    east_q_llr_data_180,
    east_q_llr_data_181,
    east_q_llr_data_182,
    east_q_llr_data_183,
    east_q_llr_data_184,
    east_q_llr_data_185,
    east_q_llr_data_186,
    east_q_llr_data_187,
    east_q_llr_data_188,
    east_q_llr_data_189,
    east_q_llr_data_190,
    east_q_llr_data_191,
    east_q_llr_echo,
    east_q_llr_last,
    east_d_llr_ready,
    east_d_test_mode,
    east_d_scan_en,
    east_d_scan_in_0,
    east_d_scan_in_1,
    east_d_scan_in_2,
    east_d_scan_in_3,
    east_d_scan_in_4,
    east_d_scan_in_5,
    east_d_scan_in_6,
    east_d_scan_in_7,
    east_d_scan_in_8,
    east_d_scan_in_9,
    east_d_scan_in_10,
    east_d_scan_in_11,
    east_d_scan_in_12,
    east_d_scan_in_13,
    east_d_scan_in_14,
    east_d_scan_in_15,
    east_d_scan_in_16,
    east_d_scan_in_17,
    east_d_scan_in_18,
    east_d_scan_in_19,
    east_d_scan_in_20,
    east_d_scan_in_21,
    east_d_scan_in_22,
    east_d_scan_in_23,
    east_q_scan_out_0,
    east_q_scan_out_1,
    east_q_scan_out_2,
    east_q_scan_out_3,
    east_q_scan_out_4,
    east_q_scan_out_5,
    east_q_scan_out_6,
    east_q_scan_out_7,
    east_q_scan_out_8,
    east_q_scan_out_9,
    east_q_scan_out_10,
    east_q_scan_out_11,
    east_q_scan_out_12,
    east_q_scan_out_13,
    east_q_scan_out_14,
    east_q_scan_out_15,
    east_q_scan_out_16,
    east_q_scan_out_17,
    east_q_scan_out_18,
    east_q_scan_out_19,
    east_q_scan_out_20,
    east_q_scan_out_21,
    east_q_scan_out_22,
    east_q_scan_out_23,
    east_d_bist_mode,
    east_d_bist_start,
    east_q_bist_done,
    east_q_bist_fail_0,
    east_q_bist_fail_1,
    east_q_bist_fail_2,
    east_q_bist_fail_3,
    east_q_bist_fail_4,
    east_q_bist_fail_5,
    east_q_bist_fail_6,
    east_q_bist_fail_7,
    east_q_bist_fail_8,
    east_q_bist_fail_9,
    east_q_bist_fail_10,
    east_q_bist_fail_11,
    east_q_bist_fail_12,
    east_q_bist_fail_13,
    east_q_bist_fail_14,
    east_q_bist_fail_15,
    east_q_bist_fail_16,
    east_q_bist_fail_17,
    east_q_bist_fail_18,
    east_q_bist_fail_19,
    east_q_bist_fail_20,
    east_q_bist_fail_21,
    east_q_bist_fail_22,
    east_q_bist_fail_23,
    east_q_bist_fail_24,
    east_q_bist_fail_25,
    east_q_bist_fail_26,
    east_q_bist_fail_27,
    east_q_bist_fail_28,
    east_q_bist_fail_29,
    east_q_bist_fail_30,
    east_q_bist_fail_31,
    east_q_bist_fail_32,
    east_q_bist_fail_33
);
  input clk;
  input west_d_rst_n;
  input west_d_qr_valid;
  input west_d_qr_data_0;
  input west_d_qr_data_1;
  input west_d_qr_data_2;
  input west_d_qr_data_3;
  input west_d_qr_data_4;
  input west_d_qr_data_5;
  input west_d_qr_data_6;
  input west_d_qr_data_7;
  input west_d_qr_data_8;
  input west_d_qr_data_9;
  input west_d_qr_data_10;
  input west_d_qr_data_11;
  input west_d_qr_data_12;
  input west_d_qr_data_13;
  input west_d_qr_data_14;
  input west_d_qr_data_15;
  input west_d_qr_data_16;
  input west_d_qr_data_17;
  input west_d_qr_data_18;
  input west_d_qr_data_19;
  input west_d_qr_data_20;
  input west_d_qr_data_21;
  input west_d_qr_data_22;
  input west_d_qr_data_23;
  input west_d_qr_data_24;
  input west_d_qr_data_25;
  input west_d_qr_data_26;
  input west_d_qr_data_27;
  input west_d_qr_data_28;
  input west_d_qr_data_29;
  input west_d_qr_data_30;
  input west_d_qr_data_31;
  input west_d_qr_data_32;
  input west_d_qr_data_33;
  input west_d_qr_data_34;
  input west_d_qr_data_35;
  input west_d_qr_data_36;
  input west_d_qr_data_37;
  input west_d_qr_data_38;
  input west_d_qr_data_39;
  input west_d_qr_data_40;
  input west_d_qr_data_41;
  input west_d_qr_data_42;
  input west_d_qr_data_43;
  input west_d_qr_data_44;
  input west_d_qr_data_45;
  input west_d_qr_data_46;
  input west_d_qr_data_47;
  input west_d_qr_data_48;
  input west_d_qr_data_49;
  input west_d_qr_data_50;
  input west_d_qr_data_51;
  input west_d_qr_data_52;
  input west_d_qr_data_53;
  input west_d_qr_data_54;
  input west_d_qr_data_55;
  input west_d_qr_data_56;
  input west_d_qr_data_57;
  input west_d_qr_data_58;
  input west_d_qr_data_59;
  input west_d_qr_data_60;
  input west_d_qr_data_61;
  input west_d_qr_data_62;
  input west_d_qr_data_63;
  input west_d_qr_data_64;
  input west_d_qr_data_65;
  input west_d_qr_data_66;
  input west_d_qr_data_67;
  input west_d_qr_data_68;
  input west_d_qr_data_69;
  input west_d_qr_data_70;
  input west_d_qr_data_71;
  input west_d_qr_data_72;
  input west_d_qr_data_73;
  input west_d_qr_data_74;
  input west_d_qr_data_75;
  input west_d_qr_data_76;
  input west_d_qr_data_77;
  input west_d_qr_data_78;
  input west_d_qr_data_79;
  input west_d_qr_data_80;
  input west_d_qr_data_81;
  input west_d_qr_data_82;
  input west_d_qr_data_83;
  input west_d_qr_data_84;
  input west_d_qr_data_85;
  input west_d_qr_data_86;
  input west_d_qr_data_87;
  input west_d_qr_data_88;
  input west_d_qr_data_89;
  input west_d_qr_data_90;
  input west_d_qr_data_91;
  input west_d_qr_data_92;
  input west_d_qr_data_93;
  input west_d_qr_data_94;
  input west_d_qr_data_95;
  input west_d_qr_data_96;
  input west_d_qr_data_97;
  input west_d_qr_data_98;
  input west_d_qr_data_99;
  input west_d_qr_data_100;
  input west_d_qr_data_101;
  input west_d_qr_data_102;
  input west_d_qr_data_103;
  input west_d_qr_data_104;
  input west_d_qr_data_105;
  input west_d_qr_data_106;
  input west_d_qr_data_107;
  input west_d_qr_data_108;
  input west_d_qr_data_109;
  input west_d_qr_data_110;
  input west_d_qr_data_111;
  input west_d_qr_data_112;
  input west_d_qr_data_113;
  input west_d_qr_data_114;
  input west_d_qr_data_115;
  input west_d_qr_data_116;
  input west_d_qr_data_117;
  input west_d_qr_data_118;
  input west_d_qr_data_119;
  input west_d_qr_data_120;
  input west_d_qr_data_121;
  input west_d_qr_data_122;
  input west_d_qr_data_123;
  input west_d_qr_data_124;
  input west_d_qr_data_125;
  input west_d_qr_data_126;
  input west_d_qr_data_127;
  output west_q_qr_ready;
  input west_d_pri_valid;
  input west_d_pri_data_0;
  input west_d_pri_data_1;
  input west_d_pri_data_2;
  input west_d_pri_data_3;
  input west_d_pri_data_4;
  input west_d_pri_data_5;
  input west_d_pri_data_6;
  input west_d_pri_data_7;
  input west_d_pri_data_8;
  input west_d_pri_data_9;
  input west_d_pri_data_10;
  input west_d_pri_data_11;
  input west_d_pri_data_12;
  input west_d_pri_data_13;
  input west_d_pri_data_14;
  input west_d_pri_data_15;
  input west_d_pri_data_16;
  input west_d_pri_data_17;
  input west_d_pri_data_18;
  input west_d_pri_data_19;
  input west_d_pri_data_20;
  input west_d_pri_data_21;
  input west_d_pri_data_22;
  input west_d_pri_data_23;
  input west_d_pri_data_24;
  input west_d_pri_data_25;
  input west_d_pri_data_26;
  input west_d_pri_data_27;
  input west_d_pri_data_28;
  input west_d_pri_data_29;
  input west_d_pri_data_30;
  input west_d_pri_data_31;
  input west_d_pri_data_32;
  input west_d_pri_data_33;
  input west_d_pri_data_34;
  input west_d_pri_data_35;
  input west_d_pri_data_36;
  input west_d_pri_data_37;
  input west_d_pri_data_38;
  input west_d_pri_data_39;
  input west_d_pri_data_40;
  input west_d_pri_data_41;
  input west_d_pri_data_42;
  input west_d_pri_data_43;
  input west_d_pri_data_44;
  input west_d_pri_data_45;
  input west_d_pri_data_46;
  input west_d_pri_data_47;
  input west_d_pri_data_48;
  input west_d_pri_data_49;
  input west_d_pri_data_50;
  input west_d_pri_data_51;
  input west_d_pri_data_52;
  input west_d_pri_data_53;
  input west_d_pri_data_54;
  input west_d_pri_data_55;
  input west_d_pri_data_56;
  input west_d_pri_data_57;
  input west_d_pri_data_58;
  input west_d_pri_data_59;
  input west_d_pri_data_60;
  input west_d_pri_data_61;
  input west_d_pri_data_62;
  input west_d_pri_data_63;
  input west_d_pri_data_64;
  input west_d_pri_data_65;
  input west_d_pri_data_66;
  input west_d_pri_data_67;
  input west_d_pri_data_68;
  input west_d_pri_data_69;
  input west_d_pri_data_70;
  input west_d_pri_data_71;
  input west_d_pri_data_72;
  input west_d_pri_data_73;
  input west_d_pri_data_74;
  input west_d_pri_data_75;
  input west_d_pri_data_76;
  input west_d_pri_data_77;
  input west_d_pri_data_78;
  input west_d_pri_data_79;
  input west_d_pri_data_80;
  input west_d_pri_data_81;
  input west_d_pri_data_82;
  input west_d_pri_data_83;
  input west_d_pri_data_84;
  input west_d_pri_data_85;
  input west_d_pri_data_86;
  input west_d_pri_data_87;
  input west_d_pri_data_88;
  input west_d_pri_data_89;
  input west_d_pri_data_90;
  input west_d_pri_data_91;
  input west_d_pri_data_92;
  input west_d_pri_data_93;
  input west_d_pri_data_94;
  input west_d_pri_data_95;
  input west_d_pri_data_96;
  input west_d_pri_data_97;
  input west_d_pri_data_98;
  input west_d_pri_data_99;
  input west_d_pri_data_100;
  input west_d_pri_data_101;
  input west_d_pri_data_102;
  input west_d_pri_data_103;
  input west_d_pri_data_104;
  input west_d_pri_data_105;
  input west_d_pri_data_106;
  input west_d_pri_data_107;
  input west_d_pri_data_108;
  input west_d_pri_data_109;
  input west_d_pri_data_110;
  input west_d_pri_data_111;
  input west_d_pri_data_112;
  input west_d_pri_data_113;
  input west_d_pri_data_114;
  input west_d_pri_data_115;
  input west_d_pri_data_116;
  input west_d_pri_data_117;
  input west_d_pri_data_118;
  input west_d_pri_data_119;
  input west_d_pri_data_120;
  input west_d_pri_data_121;
  input west_d_pri_data_122;
  input west_d_pri_data_123;
  input west_d_pri_data_124;
  input west_d_pri_data_125;
  input west_d_pri_data_126;
  input west_d_pri_data_127;
  input west_d_pri_data_128;
  input west_d_pri_data_129;
  input west_d_pri_data_130;
  input west_d_pri_data_131;
  input west_d_pri_data_132;
  input west_d_pri_data_133;
  input west_d_pri_data_134;
  input west_d_pri_data_135;
  input west_d_pri_data_136;
  input west_d_pri_data_137;
  input west_d_pri_data_138;
  input west_d_pri_data_139;
  input west_d_pri_data_140;
  input west_d_pri_data_141;
  input west_d_pri_data_142;
  input west_d_pri_data_143;
  input west_d_pri_data_144;
  input west_d_pri_data_145;
  input west_d_pri_data_146;
  input west_d_pri_data_147;
  input west_d_pri_data_148;
  input west_d_pri_data_149;
  input west_d_pri_data_150;
  input west_d_pri_data_151;
  input west_d_pri_data_152;
  input west_d_pri_data_153;
  input west_d_pri_data_154;
  input west_d_pri_data_155;
  input west_d_pri_data_156;
  input west_d_pri_data_157;
  input west_d_pri_data_158;
  input west_d_pri_data_159;
  input west_d_pri_data_160;
  input west_d_pri_data_161;
  input west_d_pri_data_162;
  input west_d_pri_data_163;
  input west_d_pri_data_164;
  input west_d_pri_data_165;
  input west_d_pri_data_166;
  input west_d_pri_data_167;
  input west_d_pri_data_168;
  input west_d_pri_data_169;
  input west_d_pri_data_170;
  input west_d_pri_data_171;
  input west_d_pri_data_172;
  input west_d_pri_data_173;
  input west_d_pri_data_174;
  input west_d_pri_data_175;
  input west_d_pri_data_176;
  input west_d_pri_data_177;
  input west_d_pri_data_178;
  input west_d_pri_data_179;
  input west_d_pri_data_180;
  input west_d_pri_data_181;
  input west_d_pri_data_182;
  input west_d_pri_data_183;
  input west_d_pri_data_184;
  input west_d_pri_data_185;
  input west_d_pri_data_186;
  input west_d_pri_data_187;
  input west_d_pri_data_188;
  input west_d_pri_data_189;
  input west_d_pri_data_190;
  input west_d_pri_data_191;
  input west_d_pri_first;
  input west_d_pri_tag_0;
  input west_d_pri_tag_1;
  input west_d_pri_tag_2;
  input west_d_pri_tag_3;
  input west_d_pri_tag_4;
  input west_d_pri_tag_5;
  input west_d_pri_tag_6;
  input west_d_pri_tag_7;
  output west_q_pri_ready;
  output west_q_llr_valid;
  output west_q_llr_data_0;
  output west_q_llr_data_1;
  output west_q_llr_data_2;
  output west_q_llr_data_3;
  output west_q_llr_data_4;
  output west_q_llr_data_5;
  output west_q_llr_data_6;
  output west_q_llr_data_7;
  output west_q_llr_data_8;
  output west_q_llr_data_9;
  output west_q_llr_data_10;
  output west_q_llr_data_11;
  output west_q_llr_data_12;
  output west_q_llr_data_13;
  output west_q_llr_data_14;
  output west_q_llr_data_15;
  output west_q_llr_data_16;
  output west_q_llr_data_17;
  output west_q_llr_data_18;
  output west_q_llr_data_19;
  output west_q_llr_data_20;
  output west_q_llr_data_21;
  output west_q_llr_data_22;
  output west_q_llr_data_23;
  output west_q_llr_data_24;
  output west_q_llr_data_25;
  output west_q_llr_data_26;
  output west_q_llr_data_27;
  output west_q_llr_data_28;
  output west_q_llr_data_29;
  output west_q_llr_data_30;
  output west_q_llr_data_31;
  output west_q_llr_data_32;
  output west_q_llr_data_33;
  output west_q_llr_data_34;
  output west_q_llr_data_35;
  output west_q_llr_data_36;
  output west_q_llr_data_37;
  output west_q_llr_data_38;
  output west_q_llr_data_39;
  output west_q_llr_data_40;
  output west_q_llr_data_41;
  output west_q_llr_data_42;
  output west_q_llr_data_43;
  output west_q_llr_data_44;
  output west_q_llr_data_45;
  output west_q_llr_data_46;
  output west_q_llr_data_47;
  output west_q_llr_data_48;
  output west_q_llr_data_49;
  output west_q_llr_data_50;
  output west_q_llr_data_51;
  output west_q_llr_data_52;
  output west_q_llr_data_53;
  output west_q_llr_data_54;
  output west_q_llr_data_55;
  output west_q_llr_data_56;
  output west_q_llr_data_57;
  output west_q_llr_data_58;
  output west_q_llr_data_59;
  output west_q_llr_data_60;
  output west_q_llr_data_61;
  output west_q_llr_data_62;
  output west_q_llr_data_63;
  output west_q_llr_data_64;
  output west_q_llr_data_65;
  output west_q_llr_data_66;
  output west_q_llr_data_67;
  output west_q_llr_data_68;
  output west_q_llr_data_69;
  output west_q_llr_data_70;
  output west_q_llr_data_71;
  output west_q_llr_data_72;
  output west_q_llr_data_73;
  output west_q_llr_data_74;
  output west_q_llr_data_75;
  output west_q_llr_data_76;
  output west_q_llr_data_77;
  output west_q_llr_data_78;
  output west_q_llr_data_79;
  output west_q_llr_data_80;
  output west_q_llr_data_81;
  output west_q_llr_data_82;
  output west_q_llr_data_83;
  output west_q_llr_data_84;
  output west_q_llr_data_85;
  output west_q_llr_data_86;
  output west_q_llr_data_87;
  output west_q_llr_data_88;
  output west_q_llr_data_89;
  output west_q_llr_data_90;
  output west_q_llr_data_91;
  output west_q_llr_data_92;
  output west_q_llr_data_93;
  output west_q_llr_data_94;
  output west_q_llr_data_95;
  output west_q_llr_data_96;
  output west_q_llr_data_97;
  output west_q_llr_data_98;
  output west_q_llr_data_99;
  output west_q_llr_data_100;
  output west_q_llr_data_101;
  output west_q_llr_data_102;
  output west_q_llr_data_103;
  output west_q_llr_data_104;
  output west_q_llr_data_105;
  output west_q_llr_data_106;
  output west_q_llr_data_107;
  output west_q_llr_data_108;
  output west_q_llr_data_109;
  output west_q_llr_data_110;
  output west_q_llr_data_111;
  output west_q_llr_data_112;
  output west_q_llr_data_113;
  output west_q_llr_data_114;
  output west_q_llr_data_115;
  output west_q_llr_data_116;
  output west_q_llr_data_117;
  output west_q_llr_data_118;
  output west_q_llr_data_119;
  output west_q_llr_data_120;
  output west_q_llr_data_121;
  output west_q_llr_data_122;
  output west_q_llr_data_123;
  output west_q_llr_data_124;
  output west_q_llr_data_125;
  output west_q_llr_data_126;
  output west_q_llr_data_127;
  output west_q_llr_data_128;
  output west_q_llr_data_129;
  output west_q_llr_data_130;
  output west_q_llr_data_131;
  output west_q_llr_data_132;
  output west_q_llr_data_133;
  output west_q_llr_data_134;
  output west_q_llr_data_135;
  output west_q_llr_data_136;
  output west_q_llr_data_137;
  output west_q_llr_data_138;
  output west_q_llr_data_139;
  output west_q_llr_data_140;
  output west_q_llr_data_141;
  output west_q_llr_data_142;
  output west_q_llr_data_143;
  output west_q_llr_data_144;
  output west_q_llr_data_145;
  output west_q_llr_data_146;
  output west_q_llr_data_147;
  output west_q_llr_data_148;
  output west_q_llr_data_149;
  output west_q_llr_data_150;
  output west_q_llr_data_151;
  output west_q_llr_data_152;
  output west_q_llr_data_153;
  output west_q_llr_data_154;
  output west_q_llr_data_155;
  output west_q_llr_data_156;
  output west_q_llr_data_157;
  output west_q_llr_data_158;
  output west_q_llr_data_159;
  output west_q_llr_data_160;
  output west_q_llr_data_161;
  output west_q_llr_data_162;
  output west_q_llr_data_163;
  output west_q_llr_data_164;
  output west_q_llr_data_165;
  output west_q_llr_data_166;
  output west_q_llr_data_167;
  output west_q_llr_data_168;
  output west_q_llr_data_169;
  output west_q_llr_data_170;
  output west_q_llr_data_171;
  output west_q_llr_data_172;
  output west_q_llr_data_173;
  output west_q_llr_data_174;
  output west_q_llr_data_175;
  output west_q_llr_data_176;
  output west_q_llr_data_177;
  output west_q_llr_data_178;
  output west_q_llr_data_179;
  output west_q_llr_data_180;
  output west_q_llr_data_181;
  output west_q_llr_data_182;
  output west_q_llr_data_183;
  output west_q_llr_data_184;
  output west_q_llr_data_185;
  output west_q_llr_data_186;
  output west_q_llr_data_187;
  output west_q_llr_data_188;
  output west_q_llr_data_189;
  output west_q_llr_data_190;
  output west_q_llr_data_191;
  output west_q_llr_echo;
  output west_q_llr_last;
  input west_d_llr_ready;
  input west_d_test_mode;
  input west_d_scan_en;
  input west_d_scan_in_0;
  input west_d_scan_in_1;
  input west_d_scan_in_2;
  input west_d_scan_in_3;
  input west_d_scan_in_4;
  input west_d_scan_in_5;
  input west_d_scan_in_6;
  input west_d_scan_in_7;
  input west_d_scan_in_8;
  input west_d_scan_in_9;
  input west_d_scan_in_10;
  input west_d_scan_in_11;
  input west_d_scan_in_12;
  input west_d_scan_in_13;
  input west_d_scan_in_14;
  input west_d_scan_in_15;
  input west_d_scan_in_16;
  input west_d_scan_in_17;
  input west_d_scan_in_18;
  input west_d_scan_in_19;
  input west_d_scan_in_20;
  input west_d_scan_in_21;
  input west_d_scan_in_22;
  input west_d_scan_in_23;
  output west_q_scan_out_0;
  output west_q_scan_out_1;
  output west_q_scan_out_2;
  output west_q_scan_out_3;
  output west_q_scan_out_4;
  output west_q_scan_out_5;
  output west_q_scan_out_6;
  output west_q_scan_out_7;
  output west_q_scan_out_8;
  output west_q_scan_out_9;
  output west_q_scan_out_10;
  output west_q_scan_out_11;
  output west_q_scan_out_12;
  output west_q_scan_out_13;
  output west_q_scan_out_14;
  output west_q_scan_out_15;
  output west_q_scan_out_16;
  output west_q_scan_out_17;
  output west_q_scan_out_18;
  output west_q_scan_out_19;
  output west_q_scan_out_20;
  output west_q_scan_out_21;
  output west_q_scan_out_22;
  output west_q_scan_out_23;
  input west_d_bist_mode;
  input west_d_bist_start;
  output west_q_bist_done;
  output west_q_bist_fail_0;
  output west_q_bist_fail_1;
  output west_q_bist_fail_2;
  output west_q_bist_fail_3;
  output west_q_bist_fail_4;
  output west_q_bist_fail_5;
  output west_q_bist_fail_6;
  output west_q_bist_fail_7;
  output west_q_bist_fail_8;
  output west_q_bist_fail_9;
  output west_q_bist_fail_10;
  output west_q_bist_fail_11;
  output west_q_bist_fail_12;
  output west_q_bist_fail_13;
  output west_q_bist_fail_14;
  output west_q_bist_fail_15;
  output west_q_bist_fail_16;
  output west_q_bist_fail_17;
  output west_q_bist_fail_18;
  output west_q_bist_fail_19;
  output west_q_bist_fail_20;
  output west_q_bist_fail_21;
  output west_q_bist_fail_22;
  output west_q_bist_fail_23;
  output west_q_bist_fail_24;
  output west_q_bist_fail_25;
  output west_q_bist_fail_26;
  output west_q_bist_fail_27;
  output west_q_bist_fail_28;
  output west_q_bist_fail_29;
  output west_q_bist_fail_30;
  output west_q_bist_fail_31;
  output west_q_bist_fail_32;
  output west_q_bist_fail_33;
  input east_d_rst_n;
  input east_d_qr_valid;
  input east_d_qr_data_0;
  input east_d_qr_data_1;
  input east_d_qr_data_2;
  input east_d_qr_data_3;
  input east_d_qr_data_4;
  input east_d_qr_data_5;
  input east_d_qr_data_6;
  input east_d_qr_data_7;
  input east_d_qr_data_8;
  input east_d_qr_data_9;
  input east_d_qr_data_10;
  input east_d_qr_data_11;
  input east_d_qr_data_12;
  input east_d_qr_data_13;
  input east_d_qr_data_14;
  input east_d_qr_data_15;
  input east_d_qr_data_16;
  input east_d_qr_data_17;
  input east_d_qr_data_18;
  input east_d_qr_data_19;
  input east_d_qr_data_20;
  input east_d_qr_data_21;
  input east_d_qr_data_22;
  input east_d_qr_data_23;
  input east_d_qr_data_24;
  input east_d_qr_data_25;
  input east_d_qr_data_26;
  input east_d_qr_data_27;
  input east_d_qr_data_28;
  input east_d_qr_data_29;
  input east_d_qr_data_30;
  input east_d_qr_data_31;
  input east_d_qr_data_32;
  input east_d_qr_data_33;
  input east_d_qr_data_34;
  input east_d_qr_data_35;
  input east_d_qr_data_36;
  input east_d_qr_data_37;
  input east_d_qr_data_38;
  input east_d_qr_data_39;
  input east_d_qr_data_40;
  input east_d_qr_data_41;
  input east_d_qr_data_42;
  input east_d_qr_data_43;
  input east_d_qr_data_44;
  input east_d_qr_data_45;
  input east_d_qr_data_46;
  input east_d_qr_data_47;
  input east_d_qr_data_48;
  input east_d_qr_data_49;
  input east_d_qr_data_50;
  input east_d_qr_data_51;
  input east_d_qr_data_52;
  input east_d_qr_data_53;
  input east_d_qr_data_54;
  input east_d_qr_data_55;
  input east_d_qr_data_56;
  input east_d_qr_data_57;
  input east_d_qr_data_58;
  input east_d_qr_data_59;
  input east_d_qr_data_60;
  input east_d_qr_data_61;
  input east_d_qr_data_62;
  input east_d_qr_data_63;
  input east_d_qr_data_64;
  input east_d_qr_data_65;
  input east_d_qr_data_66;
  input east_d_qr_data_67;
  input east_d_qr_data_68;
  input east_d_qr_data_69;
  input east_d_qr_data_70;
  input east_d_qr_data_71;
  input east_d_qr_data_72;
  input east_d_qr_data_73;
  input east_d_qr_data_74;
  input east_d_qr_data_75;
  input east_d_qr_data_76;
  input east_d_qr_data_77;
  input east_d_qr_data_78;
  input east_d_qr_data_79;
  input east_d_qr_data_80;
  input east_d_qr_data_81;
  input east_d_qr_data_82;
  input east_d_qr_data_83;
  input east_d_qr_data_84;
  input east_d_qr_data_85;
  input east_d_qr_data_86;
  input east_d_qr_data_87;
  input east_d_qr_data_88;
  input east_d_qr_data_89;
  input east_d_qr_data_90;
  input east_d_qr_data_91;
  input east_d_qr_data_92;
  input east_d_qr_data_93;
  input east_d_qr_data_94;
  input east_d_qr_data_95;
  input east_d_qr_data_96;
  input east_d_qr_data_97;
  input east_d_qr_data_98;
  input east_d_qr_data_99;
  input east_d_qr_data_100;
  input east_d_qr_data_101;
  input east_d_qr_data_102;
  input east_d_qr_data_103;
  input east_d_qr_data_104;
  input east_d_qr_data_105;
  input east_d_qr_data_106;
  input east_d_qr_data_107;
  input east_d_qr_data_108;
  input east_d_qr_data_109;
  input east_d_qr_data_110;
  input east_d_qr_data_111;
  input east_d_qr_data_112;
  input east_d_qr_data_113;
  input east_d_qr_data_114;
  input east_d_qr_data_115;
  input east_d_qr_data_116;
  input east_d_qr_data_117;
  input east_d_qr_data_118;
  input east_d_qr_data_119;
  input east_d_qr_data_120;
  input east_d_qr_data_121;
  input east_d_qr_data_122;
  input east_d_qr_data_123;
  input east_d_qr_data_124;
  input east_d_qr_data_125;
  input east_d_qr_data_126;
  input east_d_qr_data_127;
  output east_q_qr_ready;
  input east_d_pri_valid;
  input east_d_pri_data_0;
  input east_d_pri_data_1;
  input east_d_pri_data_2;
  input east_d_pri_data_3;
  input east_d_pri_data_4;
  input east_d_pri_data_5;
  input east_d_pri_data_6;
  input east_d_pri_data_7;
  input east_d_pri_data_8;
  input east_d_pri_data_9;
  input east_d_pri_data_10;
  input east_d_pri_data_11;
  input east_d_pri_data_12;
  input east_d_pri_data_13;
  input east_d_pri_data_14;
  input east_d_pri_data_15;
  input east_d_pri_data_16;
  input east_d_pri_data_17;
  input east_d_pri_data_18;
  input east_d_pri_data_19;
  input east_d_pri_data_20;
  input east_d_pri_data_21;
  input east_d_pri_data_22;
  input east_d_pri_data_23;
  input east_d_pri_data_24;
  input east_d_pri_data_25;
  input east_d_pri_data_26;
  input east_d_pri_data_27;
  input east_d_pri_data_28;
  input east_d_pri_data_29;
  input east_d_pri_data_30;
  input east_d_pri_data_31;
  input east_d_pri_data_32;
  input east_d_pri_data_33;
  input east_d_pri_data_34;
  input east_d_pri_data_35;
  input east_d_pri_data_36;
  input east_d_pri_data_37;
  input east_d_pri_data_38;
  input east_d_pri_data_39;
  input east_d_pri_data_40;
  input east_d_pri_data_41;
  input east_d_pri_data_42;
  input east_d_pri_data_43;
  input east_d_pri_data_44;
  input east_d_pri_data_45;
  input east_d_pri_data_46;
  input east_d_pri_data_47;
  input east_d_pri_data_48;
  input east_d_pri_data_49;
  input east_d_pri_data_50;
  input east_d_pri_data_51;
  input east_d_pri_data_52;
  input east_d_pri_data_53;
  input east_d_pri_data_54;
  input east_d_pri_data_55;
  input east_d_pri_data_56;
  input east_d_pri_data_57;
  input east_d_pri_data_58;
  input east_d_pri_data_59;
  input east_d_pri_data_60;
  input east_d_pri_data_61;
  input east_d_pri_data_62;
  input east_d_pri_data_63;
  input east_d_pri_data_64;
  input east_d_pri_data_65;
  input east_d_pri_data_66;
  input east_d_pri_data_67;
  input east_d_pri_data_68;
  input east_d_pri_data_69;
  input east_d_pri_data_70;
  input east_d_pri_data_71;
  input east_d_pri_data_72;
  input east_d_pri_data_73;
  input east_d_pri_data_74;
  input east_d_pri_data_75;
  input east_d_pri_data_76;
  input east_d_pri_data_77;
  input east_d_pri_data_78;
  input east_d_pri_data_79;
  input east_d_pri_data_80;
  input east_d_pri_data_81;
  input east_d_pri_data_82;
  input east_d_pri_data_83;
  input east_d_pri_data_84;
  input east_d_pri_data_85;
  input east_d_pri_data_86;
  input east_d_pri_data_87;
  input east_d_pri_data_88;
  input east_d_pri_data_89;
  input east_d_pri_data_90;
  input east_d_pri_data_91;
  input east_d_pri_data_92;
  input east_d_pri_data_93;
  input east_d_pri_data_94;
  input east_d_pri_data_95;
  input east_d_pri_data_96;
  input east_d_pri_data_97;
  input east_d_pri_data_98;
  input east_d_pri_data_99;
  input east_d_pri_data_100;
  input east_d_pri_data_101;
  input east_d_pri_data_102;
  input east_d_pri_data_103;
  input east_d_pri_data_104;
  input east_d_pri_data_105;
  input east_d_pri_data_106;
  input east_d_pri_data_107;
  input east_d_pri_data_108;
  input east_d_pri_data_109;
  input east_d_pri_data_110;
  input east_d_pri_data_111;
  input east_d_pri_data_112;
  input east_d_pri_data_113;
  input east_d_pri_data_114;
  input east_d_pri_data_115;
  input east_d_pri_data_116;
  input east_d_pri_data_117;
  input east_d_pri_data_118;
  input east_d_pri_data_119;
  input east_d_pri_data_120;
  input east_d_pri_data_121;
  input east_d_pri_data_122;
  input east_d_pri_data_123;
  input east_d_pri_data_124;
  input east_d_pri_data_125;
  input east_d_pri_data_126;
  input east_d_pri_data_127;
  input east_d_pri_data_128;
  input east_d_pri_data_129;
  input east_d_pri_data_130;
  input east_d_pri_data_131;
  input east_d_pri_data_132;
  input east_d_pri_data_133;
  input east_d_pri_data_134;
  input east_d_pri_data_135;
  input east_d_pri_data_136;
  input east_d_pri_data_137;
  input east_d_pri_data_138;
  input east_d_pri_data_139;
  input east_d_pri_data_140;
  input east_d_pri_data_141;
  input east_d_pri_data_142;
  input east_d_pri_data_143;
  input east_d_pri_data_144;
  input east_d_pri_data_145;
  input east_d_pri_data_146;
  input east_d_pri_data_147;
  input east_d_pri_data_148;
  input east_d_pri_data_149;
  input east_d_pri_data_150;
  input east_d_pri_data_151;
  input east_d_pri_data_152;
  input east_d_pri_data_153;
  input east_d_pri_data_154;
  input east_d_pri_data_155;
  input east_d_pri_data_156;
  input east_d_pri_data_157;
  input east_d_pri_data_158;
  input east_d_pri_data_159;
  input east_d_pri_data_160;
  input east_d_pri_data_161;
  input east_d_pri_data_162;
  input east_d_pri_data_163;
  input east_d_pri_data_164;
  input east_d_pri_data_165;
  input east_d_pri_data_166;
  input east_d_pri_data_167;
  input east_d_pri_data_168;
  input east_d_pri_data_169;
  input east_d_pri_data_170;
  input east_d_pri_data_171;
  input east_d_pri_data_172;
  input east_d_pri_data_173;
  input east_d_pri_data_174;
  input east_d_pri_data_175;
  input east_d_pri_data_176;
  input east_d_pri_data_177;
  input east_d_pri_data_178;
  input east_d_pri_data_179;
  input east_d_pri_data_180;
  input east_d_pri_data_181;
  input east_d_pri_data_182;
  input east_d_pri_data_183;
  input east_d_pri_data_184;
  input east_d_pri_data_185;
  input east_d_pri_data_186;
  input east_d_pri_data_187;
  input east_d_pri_data_188;
  input east_d_pri_data_189;
  input east_d_pri_data_190;
  input east_d_pri_data_191;
  input east_d_pri_first;
  input east_d_pri_tag_0;
  input east_d_pri_tag_1;
  input east_d_pri_tag_2;
  input east_d_pri_tag_3;
  input east_d_pri_tag_4;
  input east_d_pri_tag_5;
  input east_d_pri_tag_6;
  input east_d_pri_tag_7;
  output east_q_pri_ready;
  output east_q_llr_valid;
  output east_q_llr_data_0;
  output east_q_llr_data_1;
  output east_q_llr_data_2;
  output east_q_llr_data_3;
  output east_q_llr_data_4;
  output east_q_llr_data_5;
  output east_q_llr_data_6;
  output east_q_llr_data_7;
  output east_q_llr_data_8;
  output east_q_llr_data_9;
  output east_q_llr_data_10;
  output east_q_llr_data_11;
  output east_q_llr_data_12;
  output east_q_llr_data_13;
  output east_q_llr_data_14;
  output east_q_llr_data_15;
  output east_q_llr_data_16;
  output east_q_llr_data_17;
  output east_q_llr_data_18;
  output east_q_llr_data_19;
  output east_q_llr_data_20;
  output east_q_llr_data_21;
  output east_q_llr_data_22;
  output east_q_llr_data_23;
  output east_q_llr_data_24;
  output east_q_llr_data_25;
  output east_q_llr_data_26;
  output east_q_llr_data_27;
  output east_q_llr_data_28;
  output east_q_llr_data_29;
  output east_q_llr_data_30;
  output east_q_llr_data_31;
  output east_q_llr_data_32;
  output east_q_llr_data_33;
  output east_q_llr_data_34;
  output east_q_llr_data_35;
  output east_q_llr_data_36;
  output east_q_llr_data_37;
  output east_q_llr_data_38;
  output east_q_llr_data_39;
  output east_q_llr_data_40;
  output east_q_llr_data_41;
  output east_q_llr_data_42;
  output east_q_llr_data_43;
  output east_q_llr_data_44;
  output east_q_llr_data_45;
  output east_q_llr_data_46;
  output east_q_llr_data_47;
  output east_q_llr_data_48;
  output east_q_llr_data_49;
  output east_q_llr_data_50;
  output east_q_llr_data_51;
  output east_q_llr_data_52;
  output east_q_llr_data_53;
  output east_q_llr_data_54;
  output east_q_llr_data_55;
  output east_q_llr_data_56;
  output east_q_llr_data_57;
  output east_q_llr_data_58;
  output east_q_llr_data_59;
  output east_q_llr_data_60;
  output east_q_llr_data_61;
  output east_q_llr_data_62;
  output east_q_llr_data_63;
  output east_q_llr_data_64;
  output east_q_llr_data_65;
  output east_q_llr_data_66;
  output east_q_llr_data_67;
  output east_q_llr_data_68;
  output east_q_llr_data_69;
  output east_q_llr_data_70;
  output east_q_llr_data_71;
  output east_q_llr_data_72;
  output east_q_llr_data_73;
  output east_q_llr_data_74;
  output east_q_llr_data_75;
  output east_q_llr_data_76;
  output east_q_llr_data_77;
  output east_q_llr_data_78;
  output east_q_llr_data_79;
  output east_q_llr_data_80;
  output east_q_llr_data_81;
  output east_q_llr_data_82;
  output east_q_llr_data_83;
  output east_q_llr_data_84;
  output east_q_llr_data_85;
  output east_q_llr_data_86;
  output east_q_llr_data_87;
  output east_q_llr_data_88;
  output east_q_llr_data_89;
  output east_q_llr_data_90;
  output east_q_llr_data_91;
  output east_q_llr_data_92;
  output east_q_llr_data_93;
  output east_q_llr_data_94;
  output east_q_llr_data_95;
  output east_q_llr_data_96;
  output east_q_llr_data_97;
  output east_q_llr_data_98;
  output east_q_llr_data_99;
  output east_q_llr_data_100;
  output east_q_llr_data_101;
  output east_q_llr_data_102;
  output east_q_llr_data_103;
  output east_q_llr_data_104;
  output east_q_llr_data_105;
  output east_q_llr_data_106;
  output east_q_llr_data_107;
  output east_q_llr_data_108;
  output east_q_llr_data_109;
  output east_q_llr_data_110;
  output east_q_llr_data_111;
  output east_q_llr_data_112;
  output east_q_llr_data_113;
  output east_q_llr_data_114;
  output east_q_llr_data_115;
  output east_q_llr_data_116;
  output east_q_llr_data_117;
  output east_q_llr_data_118;
  output east_q_llr_data_119;
  output east_q_llr_data_120;
  output east_q_llr_data_121;
  output east_q_llr_data_122;
  output east_q_llr_data_123;
  output east_q_llr_data_124;
  output east_q_llr_data_125;
  output east_q_llr_data_126;
  output east_q_llr_data_127;
  output east_q_llr_data_128;
  output east_q_llr_data_129;
  output east_q_llr_data_130;
  output east_q_llr_data_131;
  output east_q_llr_data_132;
  output east_q_llr_data_133;
  output east_q_llr_data_134;
  output east_q_llr_data_135;
  output east_q_llr_data_136;
  output east_q_llr_data_137;
  output east_q_llr_data_138;
  output east_q_llr_data_139;
  output east_q_llr_data_140;
  output east_q_llr_data_141;
  output east_q_llr_data_142;
  output east_q_llr_data_143;
  output east_q_llr_data_144;
  output east_q_llr_data_145;
  output east_q_llr_data_146;
  output east_q_llr_data_147;
  output east_q_llr_data_148;
  output east_q_llr_data_149;
  output east_q_llr_data_150;
  output east_q_llr_data_151;
  output east_q_llr_data_152;
  output east_q_llr_data_153;
  output east_q_llr_data_154;
  output east_q_llr_data_155;
  output east_q_llr_data_156;
  output east_q_llr_data_157;
  output east_q_llr_data_158;
  output east_q_llr_data_159;
  output east_q_llr_data_160;
  output east_q_llr_data_161;
  output east_q_llr_data_162;
  output east_q_llr_data_163;
  output east_q_llr_data_164;
  output east_q_llr_data_165;
  output east_q_llr_data_166;
  output east_q_llr_data_167;
  output east_q_llr_data_168;
  output east_q_llr_data_169;
  output east_q_llr_data_170;
  output east_q_llr_data_171;
  output east_q_llr_data_172;
  output east_q_llr_data_173;
  output east_q_llr_data_174;
  output east_q_llr_data_175;
  output east_q_llr_data_176;
  output east_q_llr_data_177;
  output east_q_llr_data_178;
  output east_q_llr_data_179;
  output east_q_llr_data_180;
  output east_q_llr_data_181;
  output east_q_llr_data_182;
  output east_q_llr_data_183;
  output east_q_llr_data_184;
  output east_q_llr_data_185;
  output east_q_llr_data_186;
  output east_q_llr_data_187;
  output east_q_llr_data_188;
  output east_q_llr_data_189;
  output east_q_llr_data_190;
  output east_q_llr_data_191;
  output east_q_llr_echo;
  output east_q_llr_last;
  input east_d_llr_ready;
  input east_d_test_mode;
  input east_d_scan_en;
  input east_d_scan_in_0;
  input east_d_scan_in_1;
  input east_d_scan_in_2;
  input east_d_scan_in_3;
  input east_d_scan_in_4;
  input east_d_scan_in_5;
  input east_d_scan_in_6;
  input east_d_scan_in_7;
  input east_d_scan_in_8;
  input east_d_scan_in_9;
  input east_d_scan_in_10;
  input east_d_scan_in_11;
  input east_d_scan_in_12;
  input east_d_scan_in_13;
  input east_d_scan_in_14;
  input east_d_scan_in_15;
  input east_d_scan_in_16;
  input east_d_scan_in_17;
  input east_d_scan_in_18;
  input east_d_scan_in_19;
  input east_d_scan_in_20;
  input east_d_scan_in_21;
  input east_d_scan_in_22;
  input east_d_scan_in_23;
  output east_q_scan_out_0;
  output east_q_scan_out_1;
  output east_q_scan_out_2;
  output east_q_scan_out_3;
  output east_q_scan_out_4;
  output east_q_scan_out_5;
  output east_q_scan_out_6;
  output east_q_scan_out_7;
  output east_q_scan_out_8;
  output east_q_scan_out_9;
  output east_q_scan_out_10;
  output east_q_scan_out_11;
  output east_q_scan_out_12;
  output east_q_scan_out_13;
  output east_q_scan_out_14;
  output east_q_scan_out_15;
  output east_q_scan_out_16;
  output east_q_scan_out_17;
  output east_q_scan_out_18;
  output east_q_scan_out_19;
  output east_q_scan_out_20;
  output east_q_scan_out_21;
  output east_q_scan_out_22;
  output east_q_scan_out_23;
  input east_d_bist_mode;
  input east_d_bist_start;
  output east_q_bist_done;
  output east_q_bist_fail_0;
  output east_q_bist_fail_1;
  output east_q_bist_fail_2;
  output east_q_bist_fail_3;
  output east_q_bist_fail_4;
  output east_q_bist_fail_5;
  output east_q_bist_fail_6;
  output east_q_bist_fail_7;
  output east_q_bist_fail_8;
  output east_q_bist_fail_9;
  output east_q_bist_fail_10;
  output east_q_bist_fail_11;
  output east_q_bist_fail_12;
  output east_q_bist_fail_13;
  output east_q_bist_fail_14;
  output east_q_bist_fail_15;
  output east_q_bist_fail_16;
  output east_q_bist_fail_17;
  output east_q_bist_fail_18;
  output east_q_bist_fail_19;
  output east_q_bist_fail_20;
  output east_q_bist_fail_21;
  output east_q_bist_fail_22;
  output east_q_bist_fail_23;
  output east_q_bist_fail_24;
  output east_q_bist_fail_25;
  output east_q_bist_fail_26;
  output east_q_bist_fail_27;
  output east_q_bist_fail_28;
  output east_q_bist_fail_29;
  output east_q_bist_fail_30;
  output east_q_bist_fail_31;
  output east_q_bist_fail_32;
  output east_q_bist_fail_33;

  wire west_rst_n;
  wire west_qr_valid;
  wire west_qr_data_0;
  wire west_qr_data_1;
  wire west_qr_data_2;
  wire west_qr_data_3;
  wire west_qr_data_4;
  wire west_qr_data_5;
  wire west_qr_data_6;
  wire west_qr_data_7;
  wire west_qr_data_8;
  wire west_qr_data_9;
  wire west_qr_data_10;
  wire west_qr_data_11;
  wire west_qr_data_12;
  wire west_qr_data_13;
  wire west_qr_data_14;
  wire west_qr_data_15;
  wire west_qr_data_16;
  wire west_qr_data_17;
  wire west_qr_data_18;
  wire west_qr_data_19;
  wire west_qr_data_20;
  wire west_qr_data_21;
  wire west_qr_data_22;
  wire west_qr_data_23;
  wire west_qr_data_24;
  wire west_qr_data_25;
  wire west_qr_data_26;
  wire west_qr_data_27;
  wire west_qr_data_28;
  wire west_qr_data_29;
  wire west_qr_data_30;
  wire west_qr_data_31;
  wire west_qr_data_32;
  wire west_qr_data_33;
  wire west_qr_data_34;
  wire west_qr_data_35;
  wire west_qr_data_36;
  wire west_qr_data_37;
  wire west_qr_data_38;
  wire west_qr_data_39;
  wire west_qr_data_40;
  wire west_qr_data_41;
  wire west_qr_data_42;
  wire west_qr_data_43;
  wire west_qr_data_44;
  wire west_qr_data_45;
  wire west_qr_data_46;
  wire west_qr_data_47;
  wire west_qr_data_48;
  wire west_qr_data_49;
  wire west_qr_data_50;
  wire west_qr_data_51;
  wire west_qr_data_52;
  wire west_qr_data_53;
  wire west_qr_data_54;
  wire west_qr_data_55;
  wire west_qr_data_56;
  wire west_qr_data_57;
  wire west_qr_data_58;
  wire west_qr_data_59;
  wire west_qr_data_60;
  wire west_qr_data_61;
  wire west_qr_data_62;
  wire west_qr_data_63;
  wire west_qr_data_64;
  wire west_qr_data_65;
  wire west_qr_data_66;
  wire west_qr_data_67;
  wire west_qr_data_68;
  wire west_qr_data_69;
  wire west_qr_data_70;
  wire west_qr_data_71;
  wire west_qr_data_72;
  wire west_qr_data_73;
  wire west_qr_data_74;
  wire west_qr_data_75;
  wire west_qr_data_76;
  wire west_qr_data_77;
  wire west_qr_data_78;
  wire west_qr_data_79;
  wire west_qr_data_80;
  wire west_qr_data_81;
  wire west_qr_data_82;
  wire west_qr_data_83;
  wire west_qr_data_84;
  wire west_qr_data_85;
  wire west_qr_data_86;
  wire west_qr_data_87;
  wire west_qr_data_88;
  wire west_qr_data_89;
  wire west_qr_data_90;
  wire west_qr_data_91;
  wire west_qr_data_92;
  wire west_qr_data_93;
  wire west_qr_data_94;
  wire west_qr_data_95;
  wire west_qr_data_96;
  wire west_qr_data_97;
  wire west_qr_data_98;
  wire west_qr_data_99;
  wire west_qr_data_100;
  wire west_qr_data_101;
  wire west_qr_data_102;
  wire west_qr_data_103;
  wire west_qr_data_104;
  wire west_qr_data_105;
  wire west_qr_data_106;
  wire west_qr_data_107;
  wire west_qr_data_108;
  wire west_qr_data_109;
  wire west_qr_data_110;
  wire west_qr_data_111;
  wire west_qr_data_112;
  wire west_qr_data_113;
  wire west_qr_data_114;
  wire west_qr_data_115;
  wire west_qr_data_116;
  wire west_qr_data_117;
  wire west_qr_data_118;
  wire west_qr_data_119;
  wire west_qr_data_120;
  wire west_qr_data_121;
  wire west_qr_data_122;
  wire west_qr_data_123;
  wire west_qr_data_124;
  wire west_qr_data_125;
  wire west_qr_data_126;
  wire west_qr_data_127;
  wire west_qr_ready;
  wire west_pri_valid;
  wire west_pri_data_0;
  wire west_pri_data_1;
  wire west_pri_data_2;
  wire west_pri_data_3;
  wire west_pri_data_4;
  wire west_pri_data_5;
  wire west_pri_data_6;
  wire west_pri_data_7;
  wire west_pri_data_8;
  wire west_pri_data_9;
  wire west_pri_data_10;
  wire west_pri_data_11;
  wire west_pri_data_12;
  wire west_pri_data_13;
  wire west_pri_data_14;
  wire west_pri_data_15;
  wire west_pri_data_16;
  wire west_pri_data_17;
  wire west_pri_data_18;
  wire west_pri_data_19;
  wire west_pri_data_20;
  wire west_pri_data_21;
  wire west_pri_data_22;
  wire west_pri_data_23;
  wire west_pri_data_24;
  wire west_pri_data_25;
  wire west_pri_data_26;
  wire west_pri_data_27;
  wire west_pri_data_28;
  wire west_pri_data_29;
  wire west_pri_data_30;
  wire west_pri_data_31;
  wire west_pri_data_32;
  wire west_pri_data_33;
  wire west_pri_data_34;
  wire west_pri_data_35;
  wire west_pri_data_36;
  wire west_pri_data_37;
  wire west_pri_data_38;
  wire west_pri_data_39;
  wire west_pri_data_40;
  wire west_pri_data_41;
  wire west_pri_data_42;
  wire west_pri_data_43;
  wire west_pri_data_44;
  wire west_pri_data_45;
  wire west_pri_data_46;
  wire west_pri_data_47;
  wire west_pri_data_48;
  wire west_pri_data_49;
  wire west_pri_data_50;
  wire west_pri_data_51;
  wire west_pri_data_52;
  wire west_pri_data_53;
  wire west_pri_data_54;
  wire west_pri_data_55;
  wire west_pri_data_56;
  wire west_pri_data_57;
  wire west_pri_data_58;
  wire west_pri_data_59;
  wire west_pri_data_60;
  wire west_pri_data_61;
  wire west_pri_data_62;
  wire west_pri_data_63;
  wire west_pri_data_64;
  wire west_pri_data_65;
  wire west_pri_data_66;
  wire west_pri_data_67;
  wire west_pri_data_68;
  wire west_pri_data_69;
  wire west_pri_data_70;
  wire west_pri_data_71;
  wire west_pri_data_72;
  wire west_pri_data_73;
  wire west_pri_data_74;
  wire west_pri_data_75;
  wire west_pri_data_76;
  wire west_pri_data_77;
  wire west_pri_data_78;
  wire west_pri_data_79;
  wire west_pri_data_80;
  wire west_pri_data_81;
  wire west_pri_data_82;
  wire west_pri_data_83;
  wire west_pri_data_84;
  wire west_pri_data_85;
  wire west_pri_data_86;
  wire west_pri_data_87;
  wire west_pri_data_88;
  wire west_pri_data_89;
  wire west_pri_data_90;
  wire west_pri_data_91;
  wire west_pri_data_92;
  wire west_pri_data_93;
  wire west_pri_data_94;
  wire west_pri_data_95;
  wire west_pri_data_96;
  wire west_pri_data_97;
  wire west_pri_data_98;
  wire west_pri_data_99;
  wire west_pri_data_100;
  wire west_pri_data_101;
  wire west_pri_data_102;
  wire west_pri_data_103;
  wire west_pri_data_104;
  wire west_pri_data_105;
  wire west_pri_data_106;
  wire west_pri_data_107;
  wire west_pri_data_108;
  wire west_pri_data_109;
  wire west_pri_data_110;
  wire west_pri_data_111;
  wire west_pri_data_112;
  wire west_pri_data_113;
  wire west_pri_data_114;
  wire west_pri_data_115;
  wire west_pri_data_116;
  wire west_pri_data_117;
  wire west_pri_data_118;
  wire west_pri_data_119;
  wire west_pri_data_120;
  wire west_pri_data_121;
  wire west_pri_data_122;
  wire west_pri_data_123;
  wire west_pri_data_124;
  wire west_pri_data_125;
  wire west_pri_data_126;
  wire west_pri_data_127;
  wire west_pri_data_128;
  wire west_pri_data_129;
  wire west_pri_data_130;
  wire west_pri_data_131;
  wire west_pri_data_132;
  wire west_pri_data_133;
  wire west_pri_data_134;
  wire west_pri_data_135;
  wire west_pri_data_136;
  wire west_pri_data_137;
  wire west_pri_data_138;
  wire west_pri_data_139;
  wire west_pri_data_140;
  wire west_pri_data_141;
  wire west_pri_data_142;
  wire west_pri_data_143;
  wire west_pri_data_144;
  wire west_pri_data_145;
  wire west_pri_data_146;
  wire west_pri_data_147;
  wire west_pri_data_148;
  wire west_pri_data_149;
  wire west_pri_data_150;
  wire west_pri_data_151;
  wire west_pri_data_152;
  wire west_pri_data_153;
  wire west_pri_data_154;
  wire west_pri_data_155;
  wire west_pri_data_156;
  wire west_pri_data_157;
  wire west_pri_data_158;
  wire west_pri_data_159;
  wire west_pri_data_160;
  wire west_pri_data_161;
  wire west_pri_data_162;
  wire west_pri_data_163;
  wire west_pri_data_164;
  wire west_pri_data_165;
  wire west_pri_data_166;
  wire west_pri_data_167;
  wire west_pri_data_168;
  wire west_pri_data_169;
  wire west_pri_data_170;
  wire west_pri_data_171;
  wire west_pri_data_172;
  wire west_pri_data_173;
  wire west_pri_data_174;
  wire west_pri_data_175;
  wire west_pri_data_176;
  wire west_pri_data_177;
  wire west_pri_data_178;
  wire west_pri_data_179;
  wire west_pri_data_180;
  wire west_pri_data_181;
  wire west_pri_data_182;
  wire west_pri_data_183;
  wire west_pri_data_184;
  wire west_pri_data_185;
  wire west_pri_data_186;
  wire west_pri_data_187;
  wire west_pri_data_188;
  wire west_pri_data_189;
  wire west_pri_data_190;
  wire west_pri_data_191;
  wire west_pri_first;
  wire west_pri_tag_0;
  wire west_pri_tag_1;
  wire west_pri_tag_2;
  wire west_pri_tag_3;
  wire west_pri_tag_4;
  wire west_pri_tag_5;
  wire west_pri_tag_6;
  wire west_pri_tag_7;
  wire west_pri_ready;
  wire west_llr_valid;
  wire west_llr_data_0;
  wire west_llr_data_1;
  wire west_llr_data_2;
  wire west_llr_data_3;
  wire west_llr_data_4;
  wire west_llr_data_5;
  wire west_llr_data_6;
  wire west_llr_data_7;
  wire west_llr_data_8;
  wire west_llr_data_9;
  wire west_llr_data_10;
  wire west_llr_data_11;
  wire west_llr_data_12;
  wire west_llr_data_13;
  wire west_llr_data_14;
  wire west_llr_data_15;
  wire west_llr_data_16;
  wire west_llr_data_17;
  wire west_llr_data_18;
  wire west_llr_data_19;
  wire west_llr_data_20;
  wire west_llr_data_21;
  wire west_llr_data_22;
  wire west_llr_data_23;
  wire west_llr_data_24;
  wire west_llr_data_25;
  wire west_llr_data_26;
  wire west_llr_data_27;
  wire west_llr_data_28;
  wire west_llr_data_29;
  wire west_llr_data_30;
  wire west_llr_data_31;
  wire west_llr_data_32;
  wire west_llr_data_33;
  wire west_llr_data_34;
  wire west_llr_data_35;
  wire west_llr_data_36;
  wire west_llr_data_37;
  wire west_llr_data_38;
  wire west_llr_data_39;
  wire west_llr_data_40;
  wire west_llr_data_41;
  wire west_llr_data_42;
  wire west_llr_data_43;
  wire west_llr_data_44;
  wire west_llr_data_45;
  wire west_llr_data_46;
  wire west_llr_data_47;
  wire west_llr_data_48;
  wire west_llr_data_49;
  wire west_llr_data_50;
  wire west_llr_data_51;
  wire west_llr_data_52;
  wire west_llr_data_53;
  wire west_llr_data_54;
  wire west_llr_data_55;
  wire west_llr_data_56;
  wire west_llr_data_57;
  wire west_llr_data_58;
  wire west_llr_data_59;
  wire west_llr_data_60;
  wire west_llr_data_61;
  wire west_llr_data_62;
  wire west_llr_data_63;
  wire west_llr_data_64;
  wire west_llr_data_65;
  wire west_llr_data_66;
  wire west_llr_data_67;
  wire west_llr_data_68;
  wire west_llr_data_69;
  wire west_llr_data_70;
  wire west_llr_data_71;
  wire west_llr_data_72;
  wire west_llr_data_73;
  wire west_llr_data_74;
  wire west_llr_data_75;
  wire west_llr_data_76;
  wire west_llr_data_77;
  wire west_llr_data_78;
  wire west_llr_data_79;
  wire west_llr_data_80;
  wire west_llr_data_81;
  wire west_llr_data_82;
  wire west_llr_data_83;
  wire west_llr_data_84;
  wire west_llr_data_85;
  wire west_llr_data_86;
  wire west_llr_data_87;
  wire west_llr_data_88;
  wire west_llr_data_89;
  wire west_llr_data_90;
  wire west_llr_data_91;
  wire west_llr_data_92;
  wire west_llr_data_93;
  wire west_llr_data_94;
  wire west_llr_data_95;
  wire west_llr_data_96;
  wire west_llr_data_97;
  wire west_llr_data_98;
  wire west_llr_data_99;
  wire west_llr_data_100;
  wire west_llr_data_101;
  wire west_llr_data_102;
  wire west_llr_data_103;
  wire west_llr_data_104;
  wire west_llr_data_105;
  wire west_llr_data_106;
  wire west_llr_data_107;
  wire west_llr_data_108;
  wire west_llr_data_109;
  wire west_llr_data_110;
  wire west_llr_data_111;
  wire west_llr_data_112;
  wire west_llr_data_113;
  wire west_llr_data_114;
  wire west_llr_data_115;
  wire west_llr_data_116;
  wire west_llr_data_117;
  wire west_llr_data_118;
  wire west_llr_data_119;
  wire west_llr_data_120;
  wire west_llr_data_121;
  wire west_llr_data_122;
  wire west_llr_data_123;
  wire west_llr_data_124;
  wire west_llr_data_125;
  wire west_llr_data_126;
  wire west_llr_data_127;
  wire west_llr_data_128;
  wire west_llr_data_129;
  wire west_llr_data_130;
  wire west_llr_data_131;
  wire west_llr_data_132;
  wire west_llr_data_133;
  wire west_llr_data_134;
  wire west_llr_data_135;
  wire west_llr_data_136;
  wire west_llr_data_137;
  wire west_llr_data_138;
  wire west_llr_data_139;
  wire west_llr_data_140;
  wire west_llr_data_141;
  wire west_llr_data_142;
  wire west_llr_data_143;
  wire west_llr_data_144;
  wire west_llr_data_145;
  wire west_llr_data_146;
  wire west_llr_data_147;
  wire west_llr_data_148;
  wire west_llr_data_149;
  wire west_llr_data_150;
  wire west_llr_data_151;
  wire west_llr_data_152;
  wire west_llr_data_153;
  wire west_llr_data_154;
  wire west_llr_data_155;
  wire west_llr_data_156;
  wire west_llr_data_157;
  wire west_llr_data_158;
  wire west_llr_data_159;
  wire west_llr_data_160;
  wire west_llr_data_161;
  wire west_llr_data_162;
  wire west_llr_data_163;
  wire west_llr_data_164;
  wire west_llr_data_165;
  wire west_llr_data_166;
  wire west_llr_data_167;
  wire west_llr_data_168;
  wire west_llr_data_169;
  wire west_llr_data_170;
  wire west_llr_data_171;
  wire west_llr_data_172;
  wire west_llr_data_173;
  wire west_llr_data_174;
  wire west_llr_data_175;
  wire west_llr_data_176;
  wire west_llr_data_177;
  wire west_llr_data_178;
  wire west_llr_data_179;
  wire west_llr_data_180;
  wire west_llr_data_181;
  wire west_llr_data_182;
  wire west_llr_data_183;
  wire west_llr_data_184;
  wire west_llr_data_185;
  wire west_llr_data_186;
  wire west_llr_data_187;
  wire west_llr_data_188;
  wire west_llr_data_189;
  wire west_llr_data_190;
  wire west_llr_data_191;
  wire west_llr_echo;
  wire west_llr_last;
  wire west_llr_ready;
  wire west_test_mode;
  wire west_scan_en;
  wire west_scan_in_0;
  wire west_scan_in_1;
  wire west_scan_in_2;
  wire west_scan_in_3;
  wire west_scan_in_4;
  wire west_scan_in_5;
  wire west_scan_in_6;
  wire west_scan_in_7;
  wire west_scan_in_8;
  wire west_scan_in_9;
  wire west_scan_in_10;
  wire west_scan_in_11;
  wire west_scan_in_12;
  wire west_scan_in_13;
  wire west_scan_in_14;
  wire west_scan_in_15;
  wire west_scan_in_16;
  wire west_scan_in_17;
  wire west_scan_in_18;
  wire west_scan_in_19;
  wire west_scan_in_20;
  wire west_scan_in_21;
  wire west_scan_in_22;
  wire west_scan_in_23;
  wire west_scan_out_0;
  wire west_scan_out_1;
  wire west_scan_out_2;
  wire west_scan_out_3;
  wire west_scan_out_4;
  wire west_scan_out_5;
  wire west_scan_out_6;
  wire west_scan_out_7;
  wire west_scan_out_8;
  wire west_scan_out_9;
  wire west_scan_out_10;
  wire west_scan_out_11;
  wire west_scan_out_12;
  wire west_scan_out_13;
  wire west_scan_out_14;
  wire west_scan_out_15;
  wire west_scan_out_16;
  wire west_scan_out_17;
  wire west_scan_out_18;
  wire west_scan_out_19;
  wire west_scan_out_20;
  wire west_scan_out_21;
  wire west_scan_out_22;
  wire west_scan_out_23;
  wire west_bist_mode;
  wire west_bist_start;
  wire west_bist_done;
  wire west_bist_fail_0;
  wire west_bist_fail_1;
  wire west_bist_fail_2;
  wire west_bist_fail_3;
  wire west_bist_fail_4;
  wire west_bist_fail_5;
  wire west_bist_fail_6;
  wire west_bist_fail_7;
  wire west_bist_fail_8;
  wire west_bist_fail_9;
  wire west_bist_fail_10;
  wire west_bist_fail_11;
  wire west_bist_fail_12;
  wire west_bist_fail_13;
  wire west_bist_fail_14;
  wire west_bist_fail_15;
  wire west_bist_fail_16;
  wire west_bist_fail_17;
  wire west_bist_fail_18;
  wire west_bist_fail_19;
  wire west_bist_fail_20;
  wire west_bist_fail_21;
  wire west_bist_fail_22;
  wire west_bist_fail_23;
  wire west_bist_fail_24;
  wire west_bist_fail_25;
  wire west_bist_fail_26;
  wire west_bist_fail_27;
  wire west_bist_fail_28;
  wire west_bist_fail_29;
  wire west_bist_fail_30;
  wire west_bist_fail_31;
  wire west_bist_fail_32;
  wire west_bist_fail_33;
  DFFHQNx1_ASAP7_75t_R west_in_rst_n (.CLK(clk), .D(west_d_rst_n), .QN(west_rst_n));
  DFFHQNx1_ASAP7_75t_R west_in_qr_valid (.CLK(clk), .D(west_d_qr_valid), .QN(west_qr_valid));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_0 (.CLK(clk), .D(west_d_qr_data_0), .QN(west_qr_data_0));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_1 (.CLK(clk), .D(west_d_qr_data_1), .QN(west_qr_data_1));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_2 (.CLK(clk), .D(west_d_qr_data_2), .QN(west_qr_data_2));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_3 (.CLK(clk), .D(west_d_qr_data_3), .QN(west_qr_data_3));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_4 (.CLK(clk), .D(west_d_qr_data_4), .QN(west_qr_data_4));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_5 (.CLK(clk), .D(west_d_qr_data_5), .QN(west_qr_data_5));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_6 (.CLK(clk), .D(west_d_qr_data_6), .QN(west_qr_data_6));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_7 (.CLK(clk), .D(west_d_qr_data_7), .QN(west_qr_data_7));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_8 (.CLK(clk), .D(west_d_qr_data_8), .QN(west_qr_data_8));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_9 (.CLK(clk), .D(west_d_qr_data_9), .QN(west_qr_data_9));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_10 (.CLK(clk), .D(west_d_qr_data_10), .QN(west_qr_data_10));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_11 (.CLK(clk), .D(west_d_qr_data_11), .QN(west_qr_data_11));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_12 (.CLK(clk), .D(west_d_qr_data_12), .QN(west_qr_data_12));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_13 (.CLK(clk), .D(west_d_qr_data_13), .QN(west_qr_data_13));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_14 (.CLK(clk), .D(west_d_qr_data_14), .QN(west_qr_data_14));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_15 (.CLK(clk), .D(west_d_qr_data_15), .QN(west_qr_data_15));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_16 (.CLK(clk), .D(west_d_qr_data_16), .QN(west_qr_data_16));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_17 (.CLK(clk), .D(west_d_qr_data_17), .QN(west_qr_data_17));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_18 (.CLK(clk), .D(west_d_qr_data_18), .QN(west_qr_data_18));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_19 (.CLK(clk), .D(west_d_qr_data_19), .QN(west_qr_data_19));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_20 (.CLK(clk), .D(west_d_qr_data_20), .QN(west_qr_data_20));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_21 (.CLK(clk), .D(west_d_qr_data_21), .QN(west_qr_data_21));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_22 (.CLK(clk), .D(west_d_qr_data_22), .QN(west_qr_data_22));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_23 (.CLK(clk), .D(west_d_qr_data_23), .QN(west_qr_data_23));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_24 (.CLK(clk), .D(west_d_qr_data_24), .QN(west_qr_data_24));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_25 (.CLK(clk), .D(west_d_qr_data_25), .QN(west_qr_data_25));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_26 (.CLK(clk), .D(west_d_qr_data_26), .QN(west_qr_data_26));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_27 (.CLK(clk), .D(west_d_qr_data_27), .QN(west_qr_data_27));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_28 (.CLK(clk), .D(west_d_qr_data_28), .QN(west_qr_data_28));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_29 (.CLK(clk), .D(west_d_qr_data_29), .QN(west_qr_data_29));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_30 (.CLK(clk), .D(west_d_qr_data_30), .QN(west_qr_data_30));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_31 (.CLK(clk), .D(west_d_qr_data_31), .QN(west_qr_data_31));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_32 (.CLK(clk), .D(west_d_qr_data_32), .QN(west_qr_data_32));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_33 (.CLK(clk), .D(west_d_qr_data_33), .QN(west_qr_data_33));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_34 (.CLK(clk), .D(west_d_qr_data_34), .QN(west_qr_data_34));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_35 (.CLK(clk), .D(west_d_qr_data_35), .QN(west_qr_data_35));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_36 (.CLK(clk), .D(west_d_qr_data_36), .QN(west_qr_data_36));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_37 (.CLK(clk), .D(west_d_qr_data_37), .QN(west_qr_data_37));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_38 (.CLK(clk), .D(west_d_qr_data_38), .QN(west_qr_data_38));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_39 (.CLK(clk), .D(west_d_qr_data_39), .QN(west_qr_data_39));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_40 (.CLK(clk), .D(west_d_qr_data_40), .QN(west_qr_data_40));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_41 (.CLK(clk), .D(west_d_qr_data_41), .QN(west_qr_data_41));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_42 (.CLK(clk), .D(west_d_qr_data_42), .QN(west_qr_data_42));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_43 (.CLK(clk), .D(west_d_qr_data_43), .QN(west_qr_data_43));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_44 (.CLK(clk), .D(west_d_qr_data_44), .QN(west_qr_data_44));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_45 (.CLK(clk), .D(west_d_qr_data_45), .QN(west_qr_data_45));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_46 (.CLK(clk), .D(west_d_qr_data_46), .QN(west_qr_data_46));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_47 (.CLK(clk), .D(west_d_qr_data_47), .QN(west_qr_data_47));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_48 (.CLK(clk), .D(west_d_qr_data_48), .QN(west_qr_data_48));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_49 (.CLK(clk), .D(west_d_qr_data_49), .QN(west_qr_data_49));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_50 (.CLK(clk), .D(west_d_qr_data_50), .QN(west_qr_data_50));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_51 (.CLK(clk), .D(west_d_qr_data_51), .QN(west_qr_data_51));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_52 (.CLK(clk), .D(west_d_qr_data_52), .QN(west_qr_data_52));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_53 (.CLK(clk), .D(west_d_qr_data_53), .QN(west_qr_data_53));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_54 (.CLK(clk), .D(west_d_qr_data_54), .QN(west_qr_data_54));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_55 (.CLK(clk), .D(west_d_qr_data_55), .QN(west_qr_data_55));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_56 (.CLK(clk), .D(west_d_qr_data_56), .QN(west_qr_data_56));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_57 (.CLK(clk), .D(west_d_qr_data_57), .QN(west_qr_data_57));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_58 (.CLK(clk), .D(west_d_qr_data_58), .QN(west_qr_data_58));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_59 (.CLK(clk), .D(west_d_qr_data_59), .QN(west_qr_data_59));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_60 (.CLK(clk), .D(west_d_qr_data_60), .QN(west_qr_data_60));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_61 (.CLK(clk), .D(west_d_qr_data_61), .QN(west_qr_data_61));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_62 (.CLK(clk), .D(west_d_qr_data_62), .QN(west_qr_data_62));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_63 (.CLK(clk), .D(west_d_qr_data_63), .QN(west_qr_data_63));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_64 (.CLK(clk), .D(west_d_qr_data_64), .QN(west_qr_data_64));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_65 (.CLK(clk), .D(west_d_qr_data_65), .QN(west_qr_data_65));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_66 (.CLK(clk), .D(west_d_qr_data_66), .QN(west_qr_data_66));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_67 (.CLK(clk), .D(west_d_qr_data_67), .QN(west_qr_data_67));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_68 (.CLK(clk), .D(west_d_qr_data_68), .QN(west_qr_data_68));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_69 (.CLK(clk), .D(west_d_qr_data_69), .QN(west_qr_data_69));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_70 (.CLK(clk), .D(west_d_qr_data_70), .QN(west_qr_data_70));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_71 (.CLK(clk), .D(west_d_qr_data_71), .QN(west_qr_data_71));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_72 (.CLK(clk), .D(west_d_qr_data_72), .QN(west_qr_data_72));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_73 (.CLK(clk), .D(west_d_qr_data_73), .QN(west_qr_data_73));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_74 (.CLK(clk), .D(west_d_qr_data_74), .QN(west_qr_data_74));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_75 (.CLK(clk), .D(west_d_qr_data_75), .QN(west_qr_data_75));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_76 (.CLK(clk), .D(west_d_qr_data_76), .QN(west_qr_data_76));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_77 (.CLK(clk), .D(west_d_qr_data_77), .QN(west_qr_data_77));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_78 (.CLK(clk), .D(west_d_qr_data_78), .QN(west_qr_data_78));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_79 (.CLK(clk), .D(west_d_qr_data_79), .QN(west_qr_data_79));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_80 (.CLK(clk), .D(west_d_qr_data_80), .QN(west_qr_data_80));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_81 (.CLK(clk), .D(west_d_qr_data_81), .QN(west_qr_data_81));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_82 (.CLK(clk), .D(west_d_qr_data_82), .QN(west_qr_data_82));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_83 (.CLK(clk), .D(west_d_qr_data_83), .QN(west_qr_data_83));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_84 (.CLK(clk), .D(west_d_qr_data_84), .QN(west_qr_data_84));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_85 (.CLK(clk), .D(west_d_qr_data_85), .QN(west_qr_data_85));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_86 (.CLK(clk), .D(west_d_qr_data_86), .QN(west_qr_data_86));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_87 (.CLK(clk), .D(west_d_qr_data_87), .QN(west_qr_data_87));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_88 (.CLK(clk), .D(west_d_qr_data_88), .QN(west_qr_data_88));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_89 (.CLK(clk), .D(west_d_qr_data_89), .QN(west_qr_data_89));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_90 (.CLK(clk), .D(west_d_qr_data_90), .QN(west_qr_data_90));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_91 (.CLK(clk), .D(west_d_qr_data_91), .QN(west_qr_data_91));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_92 (.CLK(clk), .D(west_d_qr_data_92), .QN(west_qr_data_92));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_93 (.CLK(clk), .D(west_d_qr_data_93), .QN(west_qr_data_93));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_94 (.CLK(clk), .D(west_d_qr_data_94), .QN(west_qr_data_94));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_95 (.CLK(clk), .D(west_d_qr_data_95), .QN(west_qr_data_95));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_96 (.CLK(clk), .D(west_d_qr_data_96), .QN(west_qr_data_96));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_97 (.CLK(clk), .D(west_d_qr_data_97), .QN(west_qr_data_97));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_98 (.CLK(clk), .D(west_d_qr_data_98), .QN(west_qr_data_98));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_99 (.CLK(clk), .D(west_d_qr_data_99), .QN(west_qr_data_99));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_100 (.CLK(clk), .D(west_d_qr_data_100), .QN(west_qr_data_100));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_101 (.CLK(clk), .D(west_d_qr_data_101), .QN(west_qr_data_101));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_102 (.CLK(clk), .D(west_d_qr_data_102), .QN(west_qr_data_102));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_103 (.CLK(clk), .D(west_d_qr_data_103), .QN(west_qr_data_103));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_104 (.CLK(clk), .D(west_d_qr_data_104), .QN(west_qr_data_104));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_105 (.CLK(clk), .D(west_d_qr_data_105), .QN(west_qr_data_105));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_106 (.CLK(clk), .D(west_d_qr_data_106), .QN(west_qr_data_106));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_107 (.CLK(clk), .D(west_d_qr_data_107), .QN(west_qr_data_107));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_108 (.CLK(clk), .D(west_d_qr_data_108), .QN(west_qr_data_108));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_109 (.CLK(clk), .D(west_d_qr_data_109), .QN(west_qr_data_109));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_110 (.CLK(clk), .D(west_d_qr_data_110), .QN(west_qr_data_110));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_111 (.CLK(clk), .D(west_d_qr_data_111), .QN(west_qr_data_111));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_112 (.CLK(clk), .D(west_d_qr_data_112), .QN(west_qr_data_112));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_113 (.CLK(clk), .D(west_d_qr_data_113), .QN(west_qr_data_113));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_114 (.CLK(clk), .D(west_d_qr_data_114), .QN(west_qr_data_114));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_115 (.CLK(clk), .D(west_d_qr_data_115), .QN(west_qr_data_115));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_116 (.CLK(clk), .D(west_d_qr_data_116), .QN(west_qr_data_116));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_117 (.CLK(clk), .D(west_d_qr_data_117), .QN(west_qr_data_117));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_118 (.CLK(clk), .D(west_d_qr_data_118), .QN(west_qr_data_118));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_119 (.CLK(clk), .D(west_d_qr_data_119), .QN(west_qr_data_119));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_120 (.CLK(clk), .D(west_d_qr_data_120), .QN(west_qr_data_120));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_121 (.CLK(clk), .D(west_d_qr_data_121), .QN(west_qr_data_121));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_122 (.CLK(clk), .D(west_d_qr_data_122), .QN(west_qr_data_122));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_123 (.CLK(clk), .D(west_d_qr_data_123), .QN(west_qr_data_123));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_124 (.CLK(clk), .D(west_d_qr_data_124), .QN(west_qr_data_124));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_125 (.CLK(clk), .D(west_d_qr_data_125), .QN(west_qr_data_125));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_126 (.CLK(clk), .D(west_d_qr_data_126), .QN(west_qr_data_126));
  DFFHQNx1_ASAP7_75t_R west_in_qr_data_127 (.CLK(clk), .D(west_d_qr_data_127), .QN(west_qr_data_127));
  DFFHQNx1_ASAP7_75t_R west_out_qr_ready (.CLK(clk), .D(west_qr_ready), .QN(west_q_qr_ready));
  DFFHQNx1_ASAP7_75t_R west_in_pri_valid (.CLK(clk), .D(west_d_pri_valid), .QN(west_pri_valid));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_0 (.CLK(clk), .D(west_d_pri_data_0), .QN(west_pri_data_0));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_1 (.CLK(clk), .D(west_d_pri_data_1), .QN(west_pri_data_1));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_2 (.CLK(clk), .D(west_d_pri_data_2), .QN(west_pri_data_2));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_3 (.CLK(clk), .D(west_d_pri_data_3), .QN(west_pri_data_3));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_4 (.CLK(clk), .D(west_d_pri_data_4), .QN(west_pri_data_4));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_5 (.CLK(clk), .D(west_d_pri_data_5), .QN(west_pri_data_5));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_6 (.CLK(clk), .D(west_d_pri_data_6), .QN(west_pri_data_6));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_7 (.CLK(clk), .D(west_d_pri_data_7), .QN(west_pri_data_7));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_8 (.CLK(clk), .D(west_d_pri_data_8), .QN(west_pri_data_8));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_9 (.CLK(clk), .D(west_d_pri_data_9), .QN(west_pri_data_9));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_10 (.CLK(clk), .D(west_d_pri_data_10), .QN(west_pri_data_10));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_11 (.CLK(clk), .D(west_d_pri_data_11), .QN(west_pri_data_11));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_12 (.CLK(clk), .D(west_d_pri_data_12), .QN(west_pri_data_12));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_13 (.CLK(clk), .D(west_d_pri_data_13), .QN(west_pri_data_13));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_14 (.CLK(clk), .D(west_d_pri_data_14), .QN(west_pri_data_14));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_15 (.CLK(clk), .D(west_d_pri_data_15), .QN(west_pri_data_15));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_16 (.CLK(clk), .D(west_d_pri_data_16), .QN(west_pri_data_16));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_17 (.CLK(clk), .D(west_d_pri_data_17), .QN(west_pri_data_17));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_18 (.CLK(clk), .D(west_d_pri_data_18), .QN(west_pri_data_18));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_19 (.CLK(clk), .D(west_d_pri_data_19), .QN(west_pri_data_19));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_20 (.CLK(clk), .D(west_d_pri_data_20), .QN(west_pri_data_20));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_21 (.CLK(clk), .D(west_d_pri_data_21), .QN(west_pri_data_21));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_22 (.CLK(clk), .D(west_d_pri_data_22), .QN(west_pri_data_22));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_23 (.CLK(clk), .D(west_d_pri_data_23), .QN(west_pri_data_23));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_24 (.CLK(clk), .D(west_d_pri_data_24), .QN(west_pri_data_24));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_25 (.CLK(clk), .D(west_d_pri_data_25), .QN(west_pri_data_25));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_26 (.CLK(clk), .D(west_d_pri_data_26), .QN(west_pri_data_26));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_27 (.CLK(clk), .D(west_d_pri_data_27), .QN(west_pri_data_27));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_28 (.CLK(clk), .D(west_d_pri_data_28), .QN(west_pri_data_28));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_29 (.CLK(clk), .D(west_d_pri_data_29), .QN(west_pri_data_29));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_30 (.CLK(clk), .D(west_d_pri_data_30), .QN(west_pri_data_30));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_31 (.CLK(clk), .D(west_d_pri_data_31), .QN(west_pri_data_31));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_32 (.CLK(clk), .D(west_d_pri_data_32), .QN(west_pri_data_32));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_33 (.CLK(clk), .D(west_d_pri_data_33), .QN(west_pri_data_33));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_34 (.CLK(clk), .D(west_d_pri_data_34), .QN(west_pri_data_34));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_35 (.CLK(clk), .D(west_d_pri_data_35), .QN(west_pri_data_35));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_36 (.CLK(clk), .D(west_d_pri_data_36), .QN(west_pri_data_36));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_37 (.CLK(clk), .D(west_d_pri_data_37), .QN(west_pri_data_37));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_38 (.CLK(clk), .D(west_d_pri_data_38), .QN(west_pri_data_38));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_39 (.CLK(clk), .D(west_d_pri_data_39), .QN(west_pri_data_39));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_40 (.CLK(clk), .D(west_d_pri_data_40), .QN(west_pri_data_40));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_41 (.CLK(clk), .D(west_d_pri_data_41), .QN(west_pri_data_41));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_42 (.CLK(clk), .D(west_d_pri_data_42), .QN(west_pri_data_42));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_43 (.CLK(clk), .D(west_d_pri_data_43), .QN(west_pri_data_43));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_44 (.CLK(clk), .D(west_d_pri_data_44), .QN(west_pri_data_44));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_45 (.CLK(clk), .D(west_d_pri_data_45), .QN(west_pri_data_45));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_46 (.CLK(clk), .D(west_d_pri_data_46), .QN(west_pri_data_46));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_47 (.CLK(clk), .D(west_d_pri_data_47), .QN(west_pri_data_47));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_48 (.CLK(clk), .D(west_d_pri_data_48), .QN(west_pri_data_48));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_49 (.CLK(clk), .D(west_d_pri_data_49), .QN(west_pri_data_49));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_50 (.CLK(clk), .D(west_d_pri_data_50), .QN(west_pri_data_50));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_51 (.CLK(clk), .D(west_d_pri_data_51), .QN(west_pri_data_51));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_52 (.CLK(clk), .D(west_d_pri_data_52), .QN(west_pri_data_52));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_53 (.CLK(clk), .D(west_d_pri_data_53), .QN(west_pri_data_53));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_54 (.CLK(clk), .D(west_d_pri_data_54), .QN(west_pri_data_54));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_55 (.CLK(clk), .D(west_d_pri_data_55), .QN(west_pri_data_55));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_56 (.CLK(clk), .D(west_d_pri_data_56), .QN(west_pri_data_56));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_57 (.CLK(clk), .D(west_d_pri_data_57), .QN(west_pri_data_57));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_58 (.CLK(clk), .D(west_d_pri_data_58), .QN(west_pri_data_58));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_59 (.CLK(clk), .D(west_d_pri_data_59), .QN(west_pri_data_59));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_60 (.CLK(clk), .D(west_d_pri_data_60), .QN(west_pri_data_60));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_61 (.CLK(clk), .D(west_d_pri_data_61), .QN(west_pri_data_61));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_62 (.CLK(clk), .D(west_d_pri_data_62), .QN(west_pri_data_62));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_63 (.CLK(clk), .D(west_d_pri_data_63), .QN(west_pri_data_63));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_64 (.CLK(clk), .D(west_d_pri_data_64), .QN(west_pri_data_64));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_65 (.CLK(clk), .D(west_d_pri_data_65), .QN(west_pri_data_65));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_66 (.CLK(clk), .D(west_d_pri_data_66), .QN(west_pri_data_66));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_67 (.CLK(clk), .D(west_d_pri_data_67), .QN(west_pri_data_67));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_68 (.CLK(clk), .D(west_d_pri_data_68), .QN(west_pri_data_68));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_69 (.CLK(clk), .D(west_d_pri_data_69), .QN(west_pri_data_69));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_70 (.CLK(clk), .D(west_d_pri_data_70), .QN(west_pri_data_70));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_71 (.CLK(clk), .D(west_d_pri_data_71), .QN(west_pri_data_71));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_72 (.CLK(clk), .D(west_d_pri_data_72), .QN(west_pri_data_72));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_73 (.CLK(clk), .D(west_d_pri_data_73), .QN(west_pri_data_73));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_74 (.CLK(clk), .D(west_d_pri_data_74), .QN(west_pri_data_74));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_75 (.CLK(clk), .D(west_d_pri_data_75), .QN(west_pri_data_75));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_76 (.CLK(clk), .D(west_d_pri_data_76), .QN(west_pri_data_76));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_77 (.CLK(clk), .D(west_d_pri_data_77), .QN(west_pri_data_77));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_78 (.CLK(clk), .D(west_d_pri_data_78), .QN(west_pri_data_78));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_79 (.CLK(clk), .D(west_d_pri_data_79), .QN(west_pri_data_79));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_80 (.CLK(clk), .D(west_d_pri_data_80), .QN(west_pri_data_80));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_81 (.CLK(clk), .D(west_d_pri_data_81), .QN(west_pri_data_81));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_82 (.CLK(clk), .D(west_d_pri_data_82), .QN(west_pri_data_82));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_83 (.CLK(clk), .D(west_d_pri_data_83), .QN(west_pri_data_83));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_84 (.CLK(clk), .D(west_d_pri_data_84), .QN(west_pri_data_84));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_85 (.CLK(clk), .D(west_d_pri_data_85), .QN(west_pri_data_85));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_86 (.CLK(clk), .D(west_d_pri_data_86), .QN(west_pri_data_86));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_87 (.CLK(clk), .D(west_d_pri_data_87), .QN(west_pri_data_87));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_88 (.CLK(clk), .D(west_d_pri_data_88), .QN(west_pri_data_88));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_89 (.CLK(clk), .D(west_d_pri_data_89), .QN(west_pri_data_89));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_90 (.CLK(clk), .D(west_d_pri_data_90), .QN(west_pri_data_90));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_91 (.CLK(clk), .D(west_d_pri_data_91), .QN(west_pri_data_91));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_92 (.CLK(clk), .D(west_d_pri_data_92), .QN(west_pri_data_92));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_93 (.CLK(clk), .D(west_d_pri_data_93), .QN(west_pri_data_93));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_94 (.CLK(clk), .D(west_d_pri_data_94), .QN(west_pri_data_94));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_95 (.CLK(clk), .D(west_d_pri_data_95), .QN(west_pri_data_95));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_96 (.CLK(clk), .D(west_d_pri_data_96), .QN(west_pri_data_96));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_97 (.CLK(clk), .D(west_d_pri_data_97), .QN(west_pri_data_97));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_98 (.CLK(clk), .D(west_d_pri_data_98), .QN(west_pri_data_98));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_99 (.CLK(clk), .D(west_d_pri_data_99), .QN(west_pri_data_99));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_100 (.CLK(clk), .D(west_d_pri_data_100), .QN(west_pri_data_100));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_101 (.CLK(clk), .D(west_d_pri_data_101), .QN(west_pri_data_101));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_102 (.CLK(clk), .D(west_d_pri_data_102), .QN(west_pri_data_102));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_103 (.CLK(clk), .D(west_d_pri_data_103), .QN(west_pri_data_103));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_104 (.CLK(clk), .D(west_d_pri_data_104), .QN(west_pri_data_104));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_105 (.CLK(clk), .D(west_d_pri_data_105), .QN(west_pri_data_105));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_106 (.CLK(clk), .D(west_d_pri_data_106), .QN(west_pri_data_106));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_107 (.CLK(clk), .D(west_d_pri_data_107), .QN(west_pri_data_107));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_108 (.CLK(clk), .D(west_d_pri_data_108), .QN(west_pri_data_108));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_109 (.CLK(clk), .D(west_d_pri_data_109), .QN(west_pri_data_109));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_110 (.CLK(clk), .D(west_d_pri_data_110), .QN(west_pri_data_110));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_111 (.CLK(clk), .D(west_d_pri_data_111), .QN(west_pri_data_111));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_112 (.CLK(clk), .D(west_d_pri_data_112), .QN(west_pri_data_112));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_113 (.CLK(clk), .D(west_d_pri_data_113), .QN(west_pri_data_113));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_114 (.CLK(clk), .D(west_d_pri_data_114), .QN(west_pri_data_114));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_115 (.CLK(clk), .D(west_d_pri_data_115), .QN(west_pri_data_115));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_116 (.CLK(clk), .D(west_d_pri_data_116), .QN(west_pri_data_116));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_117 (.CLK(clk), .D(west_d_pri_data_117), .QN(west_pri_data_117));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_118 (.CLK(clk), .D(west_d_pri_data_118), .QN(west_pri_data_118));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_119 (.CLK(clk), .D(west_d_pri_data_119), .QN(west_pri_data_119));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_120 (.CLK(clk), .D(west_d_pri_data_120), .QN(west_pri_data_120));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_121 (.CLK(clk), .D(west_d_pri_data_121), .QN(west_pri_data_121));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_122 (.CLK(clk), .D(west_d_pri_data_122), .QN(west_pri_data_122));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_123 (.CLK(clk), .D(west_d_pri_data_123), .QN(west_pri_data_123));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_124 (.CLK(clk), .D(west_d_pri_data_124), .QN(west_pri_data_124));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_125 (.CLK(clk), .D(west_d_pri_data_125), .QN(west_pri_data_125));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_126 (.CLK(clk), .D(west_d_pri_data_126), .QN(west_pri_data_126));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_127 (.CLK(clk), .D(west_d_pri_data_127), .QN(west_pri_data_127));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_128 (.CLK(clk), .D(west_d_pri_data_128), .QN(west_pri_data_128));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_129 (.CLK(clk), .D(west_d_pri_data_129), .QN(west_pri_data_129));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_130 (.CLK(clk), .D(west_d_pri_data_130), .QN(west_pri_data_130));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_131 (.CLK(clk), .D(west_d_pri_data_131), .QN(west_pri_data_131));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_132 (.CLK(clk), .D(west_d_pri_data_132), .QN(west_pri_data_132));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_133 (.CLK(clk), .D(west_d_pri_data_133), .QN(west_pri_data_133));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_134 (.CLK(clk), .D(west_d_pri_data_134), .QN(west_pri_data_134));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_135 (.CLK(clk), .D(west_d_pri_data_135), .QN(west_pri_data_135));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_136 (.CLK(clk), .D(west_d_pri_data_136), .QN(west_pri_data_136));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_137 (.CLK(clk), .D(west_d_pri_data_137), .QN(west_pri_data_137));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_138 (.CLK(clk), .D(west_d_pri_data_138), .QN(west_pri_data_138));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_139 (.CLK(clk), .D(west_d_pri_data_139), .QN(west_pri_data_139));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_140 (.CLK(clk), .D(west_d_pri_data_140), .QN(west_pri_data_140));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_141 (.CLK(clk), .D(west_d_pri_data_141), .QN(west_pri_data_141));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_142 (.CLK(clk), .D(west_d_pri_data_142), .QN(west_pri_data_142));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_143 (.CLK(clk), .D(west_d_pri_data_143), .QN(west_pri_data_143));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_144 (.CLK(clk), .D(west_d_pri_data_144), .QN(west_pri_data_144));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_145 (.CLK(clk), .D(west_d_pri_data_145), .QN(west_pri_data_145));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_146 (.CLK(clk), .D(west_d_pri_data_146), .QN(west_pri_data_146));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_147 (.CLK(clk), .D(west_d_pri_data_147), .QN(west_pri_data_147));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_148 (.CLK(clk), .D(west_d_pri_data_148), .QN(west_pri_data_148));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_149 (.CLK(clk), .D(west_d_pri_data_149), .QN(west_pri_data_149));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_150 (.CLK(clk), .D(west_d_pri_data_150), .QN(west_pri_data_150));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_151 (.CLK(clk), .D(west_d_pri_data_151), .QN(west_pri_data_151));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_152 (.CLK(clk), .D(west_d_pri_data_152), .QN(west_pri_data_152));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_153 (.CLK(clk), .D(west_d_pri_data_153), .QN(west_pri_data_153));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_154 (.CLK(clk), .D(west_d_pri_data_154), .QN(west_pri_data_154));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_155 (.CLK(clk), .D(west_d_pri_data_155), .QN(west_pri_data_155));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_156 (.CLK(clk), .D(west_d_pri_data_156), .QN(west_pri_data_156));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_157 (.CLK(clk), .D(west_d_pri_data_157), .QN(west_pri_data_157));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_158 (.CLK(clk), .D(west_d_pri_data_158), .QN(west_pri_data_158));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_159 (.CLK(clk), .D(west_d_pri_data_159), .QN(west_pri_data_159));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_160 (.CLK(clk), .D(west_d_pri_data_160), .QN(west_pri_data_160));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_161 (.CLK(clk), .D(west_d_pri_data_161), .QN(west_pri_data_161));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_162 (.CLK(clk), .D(west_d_pri_data_162), .QN(west_pri_data_162));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_163 (.CLK(clk), .D(west_d_pri_data_163), .QN(west_pri_data_163));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_164 (.CLK(clk), .D(west_d_pri_data_164), .QN(west_pri_data_164));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_165 (.CLK(clk), .D(west_d_pri_data_165), .QN(west_pri_data_165));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_166 (.CLK(clk), .D(west_d_pri_data_166), .QN(west_pri_data_166));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_167 (.CLK(clk), .D(west_d_pri_data_167), .QN(west_pri_data_167));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_168 (.CLK(clk), .D(west_d_pri_data_168), .QN(west_pri_data_168));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_169 (.CLK(clk), .D(west_d_pri_data_169), .QN(west_pri_data_169));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_170 (.CLK(clk), .D(west_d_pri_data_170), .QN(west_pri_data_170));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_171 (.CLK(clk), .D(west_d_pri_data_171), .QN(west_pri_data_171));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_172 (.CLK(clk), .D(west_d_pri_data_172), .QN(west_pri_data_172));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_173 (.CLK(clk), .D(west_d_pri_data_173), .QN(west_pri_data_173));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_174 (.CLK(clk), .D(west_d_pri_data_174), .QN(west_pri_data_174));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_175 (.CLK(clk), .D(west_d_pri_data_175), .QN(west_pri_data_175));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_176 (.CLK(clk), .D(west_d_pri_data_176), .QN(west_pri_data_176));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_177 (.CLK(clk), .D(west_d_pri_data_177), .QN(west_pri_data_177));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_178 (.CLK(clk), .D(west_d_pri_data_178), .QN(west_pri_data_178));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_179 (.CLK(clk), .D(west_d_pri_data_179), .QN(west_pri_data_179));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_180 (.CLK(clk), .D(west_d_pri_data_180), .QN(west_pri_data_180));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_181 (.CLK(clk), .D(west_d_pri_data_181), .QN(west_pri_data_181));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_182 (.CLK(clk), .D(west_d_pri_data_182), .QN(west_pri_data_182));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_183 (.CLK(clk), .D(west_d_pri_data_183), .QN(west_pri_data_183));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_184 (.CLK(clk), .D(west_d_pri_data_184), .QN(west_pri_data_184));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_185 (.CLK(clk), .D(west_d_pri_data_185), .QN(west_pri_data_185));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_186 (.CLK(clk), .D(west_d_pri_data_186), .QN(west_pri_data_186));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_187 (.CLK(clk), .D(west_d_pri_data_187), .QN(west_pri_data_187));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_188 (.CLK(clk), .D(west_d_pri_data_188), .QN(west_pri_data_188));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_189 (.CLK(clk), .D(west_d_pri_data_189), .QN(west_pri_data_189));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_190 (.CLK(clk), .D(west_d_pri_data_190), .QN(west_pri_data_190));
  DFFHQNx1_ASAP7_75t_R west_in_pri_data_191 (.CLK(clk), .D(west_d_pri_data_191), .QN(west_pri_data_191));
  DFFHQNx1_ASAP7_75t_R west_in_pri_first (.CLK(clk), .D(west_d_pri_first), .QN(west_pri_first));
  DFFHQNx1_ASAP7_75t_R west_in_pri_tag_0 (.CLK(clk), .D(west_d_pri_tag_0), .QN(west_pri_tag_0));
  DFFHQNx1_ASAP7_75t_R west_in_pri_tag_1 (.CLK(clk), .D(west_d_pri_tag_1), .QN(west_pri_tag_1));
  DFFHQNx1_ASAP7_75t_R west_in_pri_tag_2 (.CLK(clk), .D(west_d_pri_tag_2), .QN(west_pri_tag_2));
  DFFHQNx1_ASAP7_75t_R west_in_pri_tag_3 (.CLK(clk), .D(west_d_pri_tag_3), .QN(west_pri_tag_3));
  DFFHQNx1_ASAP7_75t_R west_in_pri_tag_4 (.CLK(clk), .D(west_d_pri_tag_4), .QN(west_pri_tag_4));
  DFFHQNx1_ASAP7_75t_R west_in_pri_tag_5 (.CLK(clk), .D(west_d_pri_tag_5), .QN(west_pri_tag_5));
  DFFHQNx1_ASAP7_75t_R west_in_pri_tag_6 (.CLK(clk), .D(west_d_pri_tag_6), .QN(west_pri_tag_6));
  DFFHQNx1_ASAP7_75t_R west_in_pri_tag_7 (.CLK(clk), .D(west_d_pri_tag_7), .QN(west_pri_tag_7));
  DFFHQNx1_ASAP7_75t_R west_out_pri_ready (.CLK(clk), .D(west_pri_ready), .QN(west_q_pri_ready));
  DFFHQNx1_ASAP7_75t_R west_out_llr_valid (.CLK(clk), .D(west_llr_valid), .QN(west_q_llr_valid));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_0 (.CLK(clk), .D(west_llr_data_0), .QN(west_q_llr_data_0));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_1 (.CLK(clk), .D(west_llr_data_1), .QN(west_q_llr_data_1));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_2 (.CLK(clk), .D(west_llr_data_2), .QN(west_q_llr_data_2));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_3 (.CLK(clk), .D(west_llr_data_3), .QN(west_q_llr_data_3));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_4 (.CLK(clk), .D(west_llr_data_4), .QN(west_q_llr_data_4));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_5 (.CLK(clk), .D(west_llr_data_5), .QN(west_q_llr_data_5));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_6 (.CLK(clk), .D(west_llr_data_6), .QN(west_q_llr_data_6));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_7 (.CLK(clk), .D(west_llr_data_7), .QN(west_q_llr_data_7));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_8 (.CLK(clk), .D(west_llr_data_8), .QN(west_q_llr_data_8));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_9 (.CLK(clk), .D(west_llr_data_9), .QN(west_q_llr_data_9));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_10 (.CLK(clk), .D(west_llr_data_10), .QN(west_q_llr_data_10));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_11 (.CLK(clk), .D(west_llr_data_11), .QN(west_q_llr_data_11));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_12 (.CLK(clk), .D(west_llr_data_12), .QN(west_q_llr_data_12));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_13 (.CLK(clk), .D(west_llr_data_13), .QN(west_q_llr_data_13));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_14 (.CLK(clk), .D(west_llr_data_14), .QN(west_q_llr_data_14));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_15 (.CLK(clk), .D(west_llr_data_15), .QN(west_q_llr_data_15));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_16 (.CLK(clk), .D(west_llr_data_16), .QN(west_q_llr_data_16));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_17 (.CLK(clk), .D(west_llr_data_17), .QN(west_q_llr_data_17));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_18 (.CLK(clk), .D(west_llr_data_18), .QN(west_q_llr_data_18));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_19 (.CLK(clk), .D(west_llr_data_19), .QN(west_q_llr_data_19));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_20 (.CLK(clk), .D(west_llr_data_20), .QN(west_q_llr_data_20));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_21 (.CLK(clk), .D(west_llr_data_21), .QN(west_q_llr_data_21));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_22 (.CLK(clk), .D(west_llr_data_22), .QN(west_q_llr_data_22));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_23 (.CLK(clk), .D(west_llr_data_23), .QN(west_q_llr_data_23));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_24 (.CLK(clk), .D(west_llr_data_24), .QN(west_q_llr_data_24));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_25 (.CLK(clk), .D(west_llr_data_25), .QN(west_q_llr_data_25));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_26 (.CLK(clk), .D(west_llr_data_26), .QN(west_q_llr_data_26));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_27 (.CLK(clk), .D(west_llr_data_27), .QN(west_q_llr_data_27));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_28 (.CLK(clk), .D(west_llr_data_28), .QN(west_q_llr_data_28));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_29 (.CLK(clk), .D(west_llr_data_29), .QN(west_q_llr_data_29));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_30 (.CLK(clk), .D(west_llr_data_30), .QN(west_q_llr_data_30));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_31 (.CLK(clk), .D(west_llr_data_31), .QN(west_q_llr_data_31));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_32 (.CLK(clk), .D(west_llr_data_32), .QN(west_q_llr_data_32));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_33 (.CLK(clk), .D(west_llr_data_33), .QN(west_q_llr_data_33));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_34 (.CLK(clk), .D(west_llr_data_34), .QN(west_q_llr_data_34));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_35 (.CLK(clk), .D(west_llr_data_35), .QN(west_q_llr_data_35));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_36 (.CLK(clk), .D(west_llr_data_36), .QN(west_q_llr_data_36));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_37 (.CLK(clk), .D(west_llr_data_37), .QN(west_q_llr_data_37));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_38 (.CLK(clk), .D(west_llr_data_38), .QN(west_q_llr_data_38));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_39 (.CLK(clk), .D(west_llr_data_39), .QN(west_q_llr_data_39));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_40 (.CLK(clk), .D(west_llr_data_40), .QN(west_q_llr_data_40));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_41 (.CLK(clk), .D(west_llr_data_41), .QN(west_q_llr_data_41));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_42 (.CLK(clk), .D(west_llr_data_42), .QN(west_q_llr_data_42));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_43 (.CLK(clk), .D(west_llr_data_43), .QN(west_q_llr_data_43));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_44 (.CLK(clk), .D(west_llr_data_44), .QN(west_q_llr_data_44));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_45 (.CLK(clk), .D(west_llr_data_45), .QN(west_q_llr_data_45));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_46 (.CLK(clk), .D(west_llr_data_46), .QN(west_q_llr_data_46));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_47 (.CLK(clk), .D(west_llr_data_47), .QN(west_q_llr_data_47));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_48 (.CLK(clk), .D(west_llr_data_48), .QN(west_q_llr_data_48));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_49 (.CLK(clk), .D(west_llr_data_49), .QN(west_q_llr_data_49));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_50 (.CLK(clk), .D(west_llr_data_50), .QN(west_q_llr_data_50));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_51 (.CLK(clk), .D(west_llr_data_51), .QN(west_q_llr_data_51));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_52 (.CLK(clk), .D(west_llr_data_52), .QN(west_q_llr_data_52));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_53 (.CLK(clk), .D(west_llr_data_53), .QN(west_q_llr_data_53));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_54 (.CLK(clk), .D(west_llr_data_54), .QN(west_q_llr_data_54));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_55 (.CLK(clk), .D(west_llr_data_55), .QN(west_q_llr_data_55));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_56 (.CLK(clk), .D(west_llr_data_56), .QN(west_q_llr_data_56));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_57 (.CLK(clk), .D(west_llr_data_57), .QN(west_q_llr_data_57));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_58 (.CLK(clk), .D(west_llr_data_58), .QN(west_q_llr_data_58));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_59 (.CLK(clk), .D(west_llr_data_59), .QN(west_q_llr_data_59));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_60 (.CLK(clk), .D(west_llr_data_60), .QN(west_q_llr_data_60));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_61 (.CLK(clk), .D(west_llr_data_61), .QN(west_q_llr_data_61));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_62 (.CLK(clk), .D(west_llr_data_62), .QN(west_q_llr_data_62));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_63 (.CLK(clk), .D(west_llr_data_63), .QN(west_q_llr_data_63));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_64 (.CLK(clk), .D(west_llr_data_64), .QN(west_q_llr_data_64));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_65 (.CLK(clk), .D(west_llr_data_65), .QN(west_q_llr_data_65));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_66 (.CLK(clk), .D(west_llr_data_66), .QN(west_q_llr_data_66));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_67 (.CLK(clk), .D(west_llr_data_67), .QN(west_q_llr_data_67));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_68 (.CLK(clk), .D(west_llr_data_68), .QN(west_q_llr_data_68));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_69 (.CLK(clk), .D(west_llr_data_69), .QN(west_q_llr_data_69));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_70 (.CLK(clk), .D(west_llr_data_70), .QN(west_q_llr_data_70));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_71 (.CLK(clk), .D(west_llr_data_71), .QN(west_q_llr_data_71));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_72 (.CLK(clk), .D(west_llr_data_72), .QN(west_q_llr_data_72));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_73 (.CLK(clk), .D(west_llr_data_73), .QN(west_q_llr_data_73));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_74 (.CLK(clk), .D(west_llr_data_74), .QN(west_q_llr_data_74));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_75 (.CLK(clk), .D(west_llr_data_75), .QN(west_q_llr_data_75));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_76 (.CLK(clk), .D(west_llr_data_76), .QN(west_q_llr_data_76));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_77 (.CLK(clk), .D(west_llr_data_77), .QN(west_q_llr_data_77));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_78 (.CLK(clk), .D(west_llr_data_78), .QN(west_q_llr_data_78));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_79 (.CLK(clk), .D(west_llr_data_79), .QN(west_q_llr_data_79));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_80 (.CLK(clk), .D(west_llr_data_80), .QN(west_q_llr_data_80));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_81 (.CLK(clk), .D(west_llr_data_81), .QN(west_q_llr_data_81));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_82 (.CLK(clk), .D(west_llr_data_82), .QN(west_q_llr_data_82));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_83 (.CLK(clk), .D(west_llr_data_83), .QN(west_q_llr_data_83));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_84 (.CLK(clk), .D(west_llr_data_84), .QN(west_q_llr_data_84));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_85 (.CLK(clk), .D(west_llr_data_85), .QN(west_q_llr_data_85));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_86 (.CLK(clk), .D(west_llr_data_86), .QN(west_q_llr_data_86));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_87 (.CLK(clk), .D(west_llr_data_87), .QN(west_q_llr_data_87));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_88 (.CLK(clk), .D(west_llr_data_88), .QN(west_q_llr_data_88));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_89 (.CLK(clk), .D(west_llr_data_89), .QN(west_q_llr_data_89));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_90 (.CLK(clk), .D(west_llr_data_90), .QN(west_q_llr_data_90));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_91 (.CLK(clk), .D(west_llr_data_91), .QN(west_q_llr_data_91));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_92 (.CLK(clk), .D(west_llr_data_92), .QN(west_q_llr_data_92));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_93 (.CLK(clk), .D(west_llr_data_93), .QN(west_q_llr_data_93));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_94 (.CLK(clk), .D(west_llr_data_94), .QN(west_q_llr_data_94));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_95 (.CLK(clk), .D(west_llr_data_95), .QN(west_q_llr_data_95));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_96 (.CLK(clk), .D(west_llr_data_96), .QN(west_q_llr_data_96));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_97 (.CLK(clk), .D(west_llr_data_97), .QN(west_q_llr_data_97));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_98 (.CLK(clk), .D(west_llr_data_98), .QN(west_q_llr_data_98));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_99 (.CLK(clk), .D(west_llr_data_99), .QN(west_q_llr_data_99));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_100 (.CLK(clk), .D(west_llr_data_100), .QN(west_q_llr_data_100));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_101 (.CLK(clk), .D(west_llr_data_101), .QN(west_q_llr_data_101));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_102 (.CLK(clk), .D(west_llr_data_102), .QN(west_q_llr_data_102));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_103 (.CLK(clk), .D(west_llr_data_103), .QN(west_q_llr_data_103));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_104 (.CLK(clk), .D(west_llr_data_104), .QN(west_q_llr_data_104));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_105 (.CLK(clk), .D(west_llr_data_105), .QN(west_q_llr_data_105));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_106 (.CLK(clk), .D(west_llr_data_106), .QN(west_q_llr_data_106));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_107 (.CLK(clk), .D(west_llr_data_107), .QN(west_q_llr_data_107));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_108 (.CLK(clk), .D(west_llr_data_108), .QN(west_q_llr_data_108));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_109 (.CLK(clk), .D(west_llr_data_109), .QN(west_q_llr_data_109));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_110 (.CLK(clk), .D(west_llr_data_110), .QN(west_q_llr_data_110));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_111 (.CLK(clk), .D(west_llr_data_111), .QN(west_q_llr_data_111));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_112 (.CLK(clk), .D(west_llr_data_112), .QN(west_q_llr_data_112));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_113 (.CLK(clk), .D(west_llr_data_113), .QN(west_q_llr_data_113));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_114 (.CLK(clk), .D(west_llr_data_114), .QN(west_q_llr_data_114));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_115 (.CLK(clk), .D(west_llr_data_115), .QN(west_q_llr_data_115));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_116 (.CLK(clk), .D(west_llr_data_116), .QN(west_q_llr_data_116));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_117 (.CLK(clk), .D(west_llr_data_117), .QN(west_q_llr_data_117));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_118 (.CLK(clk), .D(west_llr_data_118), .QN(west_q_llr_data_118));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_119 (.CLK(clk), .D(west_llr_data_119), .QN(west_q_llr_data_119));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_120 (.CLK(clk), .D(west_llr_data_120), .QN(west_q_llr_data_120));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_121 (.CLK(clk), .D(west_llr_data_121), .QN(west_q_llr_data_121));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_122 (.CLK(clk), .D(west_llr_data_122), .QN(west_q_llr_data_122));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_123 (.CLK(clk), .D(west_llr_data_123), .QN(west_q_llr_data_123));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_124 (.CLK(clk), .D(west_llr_data_124), .QN(west_q_llr_data_124));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_125 (.CLK(clk), .D(west_llr_data_125), .QN(west_q_llr_data_125));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_126 (.CLK(clk), .D(west_llr_data_126), .QN(west_q_llr_data_126));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_127 (.CLK(clk), .D(west_llr_data_127), .QN(west_q_llr_data_127));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_128 (.CLK(clk), .D(west_llr_data_128), .QN(west_q_llr_data_128));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_129 (.CLK(clk), .D(west_llr_data_129), .QN(west_q_llr_data_129));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_130 (.CLK(clk), .D(west_llr_data_130), .QN(west_q_llr_data_130));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_131 (.CLK(clk), .D(west_llr_data_131), .QN(west_q_llr_data_131));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_132 (.CLK(clk), .D(west_llr_data_132), .QN(west_q_llr_data_132));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_133 (.CLK(clk), .D(west_llr_data_133), .QN(west_q_llr_data_133));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_134 (.CLK(clk), .D(west_llr_data_134), .QN(west_q_llr_data_134));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_135 (.CLK(clk), .D(west_llr_data_135), .QN(west_q_llr_data_135));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_136 (.CLK(clk), .D(west_llr_data_136), .QN(west_q_llr_data_136));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_137 (.CLK(clk), .D(west_llr_data_137), .QN(west_q_llr_data_137));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_138 (.CLK(clk), .D(west_llr_data_138), .QN(west_q_llr_data_138));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_139 (.CLK(clk), .D(west_llr_data_139), .QN(west_q_llr_data_139));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_140 (.CLK(clk), .D(west_llr_data_140), .QN(west_q_llr_data_140));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_141 (.CLK(clk), .D(west_llr_data_141), .QN(west_q_llr_data_141));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_142 (.CLK(clk), .D(west_llr_data_142), .QN(west_q_llr_data_142));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_143 (.CLK(clk), .D(west_llr_data_143), .QN(west_q_llr_data_143));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_144 (.CLK(clk), .D(west_llr_data_144), .QN(west_q_llr_data_144));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_145 (.CLK(clk), .D(west_llr_data_145), .QN(west_q_llr_data_145));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_146 (.CLK(clk), .D(west_llr_data_146), .QN(west_q_llr_data_146));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_147 (.CLK(clk), .D(west_llr_data_147), .QN(west_q_llr_data_147));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_148 (.CLK(clk), .D(west_llr_data_148), .QN(west_q_llr_data_148));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_149 (.CLK(clk), .D(west_llr_data_149), .QN(west_q_llr_data_149));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_150 (.CLK(clk), .D(west_llr_data_150), .QN(west_q_llr_data_150));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_151 (.CLK(clk), .D(west_llr_data_151), .QN(west_q_llr_data_151));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_152 (.CLK(clk), .D(west_llr_data_152), .QN(west_q_llr_data_152));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_153 (.CLK(clk), .D(west_llr_data_153), .QN(west_q_llr_data_153));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_154 (.CLK(clk), .D(west_llr_data_154), .QN(west_q_llr_data_154));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_155 (.CLK(clk), .D(west_llr_data_155), .QN(west_q_llr_data_155));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_156 (.CLK(clk), .D(west_llr_data_156), .QN(west_q_llr_data_156));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_157 (.CLK(clk), .D(west_llr_data_157), .QN(west_q_llr_data_157));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_158 (.CLK(clk), .D(west_llr_data_158), .QN(west_q_llr_data_158));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_159 (.CLK(clk), .D(west_llr_data_159), .QN(west_q_llr_data_159));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_160 (.CLK(clk), .D(west_llr_data_160), .QN(west_q_llr_data_160));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_161 (.CLK(clk), .D(west_llr_data_161), .QN(west_q_llr_data_161));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_162 (.CLK(clk), .D(west_llr_data_162), .QN(west_q_llr_data_162));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_163 (.CLK(clk), .D(west_llr_data_163), .QN(west_q_llr_data_163));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_164 (.CLK(clk), .D(west_llr_data_164), .QN(west_q_llr_data_164));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_165 (.CLK(clk), .D(west_llr_data_165), .QN(west_q_llr_data_165));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_166 (.CLK(clk), .D(west_llr_data_166), .QN(west_q_llr_data_166));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_167 (.CLK(clk), .D(west_llr_data_167), .QN(west_q_llr_data_167));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_168 (.CLK(clk), .D(west_llr_data_168), .QN(west_q_llr_data_168));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_169 (.CLK(clk), .D(west_llr_data_169), .QN(west_q_llr_data_169));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_170 (.CLK(clk), .D(west_llr_data_170), .QN(west_q_llr_data_170));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_171 (.CLK(clk), .D(west_llr_data_171), .QN(west_q_llr_data_171));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_172 (.CLK(clk), .D(west_llr_data_172), .QN(west_q_llr_data_172));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_173 (.CLK(clk), .D(west_llr_data_173), .QN(west_q_llr_data_173));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_174 (.CLK(clk), .D(west_llr_data_174), .QN(west_q_llr_data_174));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_175 (.CLK(clk), .D(west_llr_data_175), .QN(west_q_llr_data_175));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_176 (.CLK(clk), .D(west_llr_data_176), .QN(west_q_llr_data_176));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_177 (.CLK(clk), .D(west_llr_data_177), .QN(west_q_llr_data_177));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_178 (.CLK(clk), .D(west_llr_data_178), .QN(west_q_llr_data_178));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_179 (.CLK(clk), .D(west_llr_data_179), .QN(west_q_llr_data_179));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_180 (.CLK(clk), .D(west_llr_data_180), .QN(west_q_llr_data_180));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_181 (.CLK(clk), .D(west_llr_data_181), .QN(west_q_llr_data_181));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_182 (.CLK(clk), .D(west_llr_data_182), .QN(west_q_llr_data_182));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_183 (.CLK(clk), .D(west_llr_data_183), .QN(west_q_llr_data_183));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_184 (.CLK(clk), .D(west_llr_data_184), .QN(west_q_llr_data_184));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_185 (.CLK(clk), .D(west_llr_data_185), .QN(west_q_llr_data_185));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_186 (.CLK(clk), .D(west_llr_data_186), .QN(west_q_llr_data_186));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_187 (.CLK(clk), .D(west_llr_data_187), .QN(west_q_llr_data_187));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_188 (.CLK(clk), .D(west_llr_data_188), .QN(west_q_llr_data_188));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_189 (.CLK(clk), .D(west_llr_data_189), .QN(west_q_llr_data_189));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_190 (.CLK(clk), .D(west_llr_data_190), .QN(west_q_llr_data_190));
  DFFHQNx1_ASAP7_75t_R west_out_llr_data_191 (.CLK(clk), .D(west_llr_data_191), .QN(west_q_llr_data_191));
  DFFHQNx1_ASAP7_75t_R west_out_llr_echo (.CLK(clk), .D(west_llr_echo), .QN(west_q_llr_echo));
  DFFHQNx1_ASAP7_75t_R west_out_llr_last (.CLK(clk), .D(west_llr_last), .QN(west_q_llr_last));
  DFFHQNx1_ASAP7_75t_R west_in_llr_ready (.CLK(clk), .D(west_d_llr_ready), .QN(west_llr_ready));
  DFFHQNx1_ASAP7_75t_R west_in_test_mode (.CLK(clk), .D(west_d_test_mode), .QN(west_test_mode));
  DFFHQNx1_ASAP7_75t_R west_in_scan_en (.CLK(clk), .D(west_d_scan_en), .QN(west_scan_en));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_0 (.CLK(clk), .D(west_d_scan_in_0), .QN(west_scan_in_0));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_1 (.CLK(clk), .D(west_d_scan_in_1), .QN(west_scan_in_1));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_2 (.CLK(clk), .D(west_d_scan_in_2), .QN(west_scan_in_2));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_3 (.CLK(clk), .D(west_d_scan_in_3), .QN(west_scan_in_3));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_4 (.CLK(clk), .D(west_d_scan_in_4), .QN(west_scan_in_4));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_5 (.CLK(clk), .D(west_d_scan_in_5), .QN(west_scan_in_5));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_6 (.CLK(clk), .D(west_d_scan_in_6), .QN(west_scan_in_6));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_7 (.CLK(clk), .D(west_d_scan_in_7), .QN(west_scan_in_7));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_8 (.CLK(clk), .D(west_d_scan_in_8), .QN(west_scan_in_8));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_9 (.CLK(clk), .D(west_d_scan_in_9), .QN(west_scan_in_9));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_10 (.CLK(clk), .D(west_d_scan_in_10), .QN(west_scan_in_10));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_11 (.CLK(clk), .D(west_d_scan_in_11), .QN(west_scan_in_11));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_12 (.CLK(clk), .D(west_d_scan_in_12), .QN(west_scan_in_12));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_13 (.CLK(clk), .D(west_d_scan_in_13), .QN(west_scan_in_13));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_14 (.CLK(clk), .D(west_d_scan_in_14), .QN(west_scan_in_14));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_15 (.CLK(clk), .D(west_d_scan_in_15), .QN(west_scan_in_15));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_16 (.CLK(clk), .D(west_d_scan_in_16), .QN(west_scan_in_16));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_17 (.CLK(clk), .D(west_d_scan_in_17), .QN(west_scan_in_17));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_18 (.CLK(clk), .D(west_d_scan_in_18), .QN(west_scan_in_18));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_19 (.CLK(clk), .D(west_d_scan_in_19), .QN(west_scan_in_19));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_20 (.CLK(clk), .D(west_d_scan_in_20), .QN(west_scan_in_20));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_21 (.CLK(clk), .D(west_d_scan_in_21), .QN(west_scan_in_21));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_22 (.CLK(clk), .D(west_d_scan_in_22), .QN(west_scan_in_22));
  DFFHQNx1_ASAP7_75t_R west_in_scan_in_23 (.CLK(clk), .D(west_d_scan_in_23), .QN(west_scan_in_23));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_0 (.CLK(clk), .D(west_scan_out_0), .QN(west_q_scan_out_0));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_1 (.CLK(clk), .D(west_scan_out_1), .QN(west_q_scan_out_1));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_2 (.CLK(clk), .D(west_scan_out_2), .QN(west_q_scan_out_2));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_3 (.CLK(clk), .D(west_scan_out_3), .QN(west_q_scan_out_3));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_4 (.CLK(clk), .D(west_scan_out_4), .QN(west_q_scan_out_4));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_5 (.CLK(clk), .D(west_scan_out_5), .QN(west_q_scan_out_5));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_6 (.CLK(clk), .D(west_scan_out_6), .QN(west_q_scan_out_6));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_7 (.CLK(clk), .D(west_scan_out_7), .QN(west_q_scan_out_7));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_8 (.CLK(clk), .D(west_scan_out_8), .QN(west_q_scan_out_8));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_9 (.CLK(clk), .D(west_scan_out_9), .QN(west_q_scan_out_9));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_10 (.CLK(clk), .D(west_scan_out_10), .QN(west_q_scan_out_10));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_11 (.CLK(clk), .D(west_scan_out_11), .QN(west_q_scan_out_11));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_12 (.CLK(clk), .D(west_scan_out_12), .QN(west_q_scan_out_12));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_13 (.CLK(clk), .D(west_scan_out_13), .QN(west_q_scan_out_13));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_14 (.CLK(clk), .D(west_scan_out_14), .QN(west_q_scan_out_14));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_15 (.CLK(clk), .D(west_scan_out_15), .QN(west_q_scan_out_15));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_16 (.CLK(clk), .D(west_scan_out_16), .QN(west_q_scan_out_16));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_17 (.CLK(clk), .D(west_scan_out_17), .QN(west_q_scan_out_17));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_18 (.CLK(clk), .D(west_scan_out_18), .QN(west_q_scan_out_18));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_19 (.CLK(clk), .D(west_scan_out_19), .QN(west_q_scan_out_19));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_20 (.CLK(clk), .D(west_scan_out_20), .QN(west_q_scan_out_20));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_21 (.CLK(clk), .D(west_scan_out_21), .QN(west_q_scan_out_21));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_22 (.CLK(clk), .D(west_scan_out_22), .QN(west_q_scan_out_22));
  DFFHQNx1_ASAP7_75t_R west_out_scan_out_23 (.CLK(clk), .D(west_scan_out_23), .QN(west_q_scan_out_23));
  DFFHQNx1_ASAP7_75t_R west_in_bist_mode (.CLK(clk), .D(west_d_bist_mode), .QN(west_bist_mode));
  DFFHQNx1_ASAP7_75t_R west_in_bist_start (.CLK(clk), .D(west_d_bist_start), .QN(west_bist_start));
  DFFHQNx1_ASAP7_75t_R west_out_bist_done (.CLK(clk), .D(west_bist_done), .QN(west_q_bist_done));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_0 (.CLK(clk), .D(west_bist_fail_0), .QN(west_q_bist_fail_0));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_1 (.CLK(clk), .D(west_bist_fail_1), .QN(west_q_bist_fail_1));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_2 (.CLK(clk), .D(west_bist_fail_2), .QN(west_q_bist_fail_2));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_3 (.CLK(clk), .D(west_bist_fail_3), .QN(west_q_bist_fail_3));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_4 (.CLK(clk), .D(west_bist_fail_4), .QN(west_q_bist_fail_4));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_5 (.CLK(clk), .D(west_bist_fail_5), .QN(west_q_bist_fail_5));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_6 (.CLK(clk), .D(west_bist_fail_6), .QN(west_q_bist_fail_6));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_7 (.CLK(clk), .D(west_bist_fail_7), .QN(west_q_bist_fail_7));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_8 (.CLK(clk), .D(west_bist_fail_8), .QN(west_q_bist_fail_8));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_9 (.CLK(clk), .D(west_bist_fail_9), .QN(west_q_bist_fail_9));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_10 (.CLK(clk), .D(west_bist_fail_10), .QN(west_q_bist_fail_10));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_11 (.CLK(clk), .D(west_bist_fail_11), .QN(west_q_bist_fail_11));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_12 (.CLK(clk), .D(west_bist_fail_12), .QN(west_q_bist_fail_12));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_13 (.CLK(clk), .D(west_bist_fail_13), .QN(west_q_bist_fail_13));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_14 (.CLK(clk), .D(west_bist_fail_14), .QN(west_q_bist_fail_14));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_15 (.CLK(clk), .D(west_bist_fail_15), .QN(west_q_bist_fail_15));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_16 (.CLK(clk), .D(west_bist_fail_16), .QN(west_q_bist_fail_16));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_17 (.CLK(clk), .D(west_bist_fail_17), .QN(west_q_bist_fail_17));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_18 (.CLK(clk), .D(west_bist_fail_18), .QN(west_q_bist_fail_18));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_19 (.CLK(clk), .D(west_bist_fail_19), .QN(west_q_bist_fail_19));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_20 (.CLK(clk), .D(west_bist_fail_20), .QN(west_q_bist_fail_20));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_21 (.CLK(clk), .D(west_bist_fail_21), .QN(west_q_bist_fail_21));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_22 (.CLK(clk), .D(west_bist_fail_22), .QN(west_q_bist_fail_22));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_23 (.CLK(clk), .D(west_bist_fail_23), .QN(west_q_bist_fail_23));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_24 (.CLK(clk), .D(west_bist_fail_24), .QN(west_q_bist_fail_24));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_25 (.CLK(clk), .D(west_bist_fail_25), .QN(west_q_bist_fail_25));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_26 (.CLK(clk), .D(west_bist_fail_26), .QN(west_q_bist_fail_26));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_27 (.CLK(clk), .D(west_bist_fail_27), .QN(west_q_bist_fail_27));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_28 (.CLK(clk), .D(west_bist_fail_28), .QN(west_q_bist_fail_28));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_29 (.CLK(clk), .D(west_bist_fail_29), .QN(west_q_bist_fail_29));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_30 (.CLK(clk), .D(west_bist_fail_30), .QN(west_q_bist_fail_30));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_31 (.CLK(clk), .D(west_bist_fail_31), .QN(west_q_bist_fail_31));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_32 (.CLK(clk), .D(west_bist_fail_32), .QN(west_q_bist_fail_32));
  DFFHQNx1_ASAP7_75t_R west_out_bist_fail_33 (.CLK(clk), .D(west_bist_fail_33), .QN(west_q_bist_fail_33));
  tallapoosa_sd west (
    .clk(clk),
    .rst_n(west_rst_n),
    .qr_valid(west_qr_valid),
    .qr_data({west_qr_data_127, west_qr_data_126, west_qr_data_125, west_qr_data_124, west_qr_data_123, west_qr_data_122, west_qr_data_121, west_qr_data_120, west_qr_data_119, west_qr_data_118, west_qr_data_117, west_qr_data_116, west_qr_data_115, west_qr_data_114, west_qr_data_113, west_qr_data_112, west_qr_data_111, west_qr_data_110, west_qr_data_109, west_qr_data_108, west_qr_data_107, west_qr_data_106, west_qr_data_105, west_qr_data_104, west_qr_data_103, west_qr_data_102, west_qr_data_101, west_qr_data_100, west_qr_data_99, west_qr_data_98, west_qr_data_97, west_qr_data_96, west_qr_data_95, west_qr_data_94, west_qr_data_93, west_qr_data_92, west_qr_data_91, west_qr_data_90, west_qr_data_89, west_qr_data_88, west_qr_data_87, west_qr_data_86, west_qr_data_85, west_qr_data_84, west_qr_data_83, west_qr_data_82, west_qr_data_81, west_qr_data_80, west_qr_data_79, west_qr_data_78, west_qr_data_77, west_qr_data_76, west_qr_data_75, west_qr_data_74, west_qr_data_73, west_qr_data_72, west_qr_data_71, west_qr_data_70, west_qr_data_69, west_qr_data_68, west_qr_data_67, west_qr_data_66, west_qr_data_65, west_qr_data_64, west_qr_data_63, west_qr_data_62, west_qr_data_61, west_qr_data_60, west_qr_data_59, west_qr_data_58, west_qr_data_57, west_qr_data_56, west_qr_data_55, west_qr_data_54, west_qr_data_53, west_qr_data_52, west_qr_data_51, west_qr_data_50, west_qr_data_49, west_qr_data_48, west_qr_data_47, west_qr_data_46, west_qr_data_45, west_qr_data_44, west_qr_data_43, west_qr_data_42, west_qr_data_41, west_qr_data_40, west_qr_data_39, west_qr_data_38, west_qr_data_37, west_qr_data_36, west_qr_data_35, west_qr_data_34, west_qr_data_33, west_qr_data_32, west_qr_data_31, west_qr_data_30, west_qr_data_29, west_qr_data_28, west_qr_data_27, west_qr_data_26, west_qr_data_25, west_qr_data_24, west_qr_data_23, west_qr_data_22, west_qr_data_21, west_qr_data_20, west_qr_data_19, west_qr_data_18, west_qr_data_17, west_qr_data_16, west_qr_data_15, west_qr_data_14, west_qr_data_13, west_qr_data_12, west_qr_data_11, west_qr_data_10, west_qr_data_9, west_qr_data_8, west_qr_data_7, west_qr_data_6, west_qr_data_5, west_qr_data_4, west_qr_data_3, west_qr_data_2, west_qr_data_1, west_qr_data_0}),
    .qr_ready(west_qr_ready),
    .pri_valid(west_pri_valid),
    .pri_data({west_pri_data_191, west_pri_data_190, west_pri_data_189, west_pri_data_188, west_pri_data_187, west_pri_data_186, west_pri_data_185, west_pri_data_184, west_pri_data_183, west_pri_data_182, west_pri_data_181, west_pri_data_180, west_pri_data_179, west_pri_data_178, west_pri_data_177, west_pri_data_176, west_pri_data_175, west_pri_data_174, west_pri_data_173, west_pri_data_172, west_pri_data_171, west_pri_data_170, west_pri_data_169, west_pri_data_168, west_pri_data_167, west_pri_data_166, west_pri_data_165, west_pri_data_164, west_pri_data_163, west_pri_data_162, west_pri_data_161, west_pri_data_160, west_pri_data_159, west_pri_data_158, west_pri_data_157, west_pri_data_156, west_pri_data_155, west_pri_data_154, west_pri_data_153, west_pri_data_152, west_pri_data_151, west_pri_data_150, west_pri_data_149, west_pri_data_148, west_pri_data_147, west_pri_data_146, west_pri_data_145, west_pri_data_144, west_pri_data_143, west_pri_data_142, west_pri_data_141, west_pri_data_140, west_pri_data_139, west_pri_data_138, west_pri_data_137, west_pri_data_136, west_pri_data_135, west_pri_data_134, west_pri_data_133, west_pri_data_132, west_pri_data_131, west_pri_data_130, west_pri_data_129, west_pri_data_128, west_pri_data_127, west_pri_data_126, west_pri_data_125, west_pri_data_124, west_pri_data_123, west_pri_data_122, west_pri_data_121, west_pri_data_120, west_pri_data_119, west_pri_data_118, west_pri_data_117, west_pri_data_116, west_pri_data_115, west_pri_data_114, west_pri_data_113, west_pri_data_112, west_pri_data_111, west_pri_data_110, west_pri_data_109, west_pri_data_108, west_pri_data_107, west_pri_data_106, west_pri_data_105, west_pri_data_104, west_pri_data_103, west_pri_data_102, west_pri_data_101, west_pri_data_100, west_pri_data_99, west_pri_data_98, west_pri_data_97, west_pri_data_96, west_pri_data_95, west_pri_data_94, west_pri_data_93, west_pri_data_92, west_pri_data_91, west_pri_data_90, west_pri_data_89, west_pri_data_88, west_pri_data_87, west_pri_data_86, west_pri_data_85, west_pri_data_84, west_pri_data_83, west_pri_data_82, west_pri_data_81, west_pri_data_80, west_pri_data_79, west_pri_data_78, west_pri_data_77, west_pri_data_76, west_pri_data_75, west_pri_data_74, west_pri_data_73, west_pri_data_72, west_pri_data_71, west_pri_data_70, west_pri_data_69, west_pri_data_68, west_pri_data_67, west_pri_data_66, west_pri_data_65, west_pri_data_64, west_pri_data_63, west_pri_data_62, west_pri_data_61, west_pri_data_60, west_pri_data_59, west_pri_data_58, west_pri_data_57, west_pri_data_56, west_pri_data_55, west_pri_data_54, west_pri_data_53, west_pri_data_52, west_pri_data_51, west_pri_data_50, west_pri_data_49, west_pri_data_48, west_pri_data_47, west_pri_data_46, west_pri_data_45, west_pri_data_44, west_pri_data_43, west_pri_data_42, west_pri_data_41, west_pri_data_40, west_pri_data_39, west_pri_data_38, west_pri_data_37, west_pri_data_36, west_pri_data_35, west_pri_data_34, west_pri_data_33, west_pri_data_32, west_pri_data_31, west_pri_data_30, west_pri_data_29, west_pri_data_28, west_pri_data_27, west_pri_data_26, west_pri_data_25, west_pri_data_24, west_pri_data_23, west_pri_data_22, west_pri_data_21, west_pri_data_20, west_pri_data_19, west_pri_data_18, west_pri_data_17, west_pri_data_16, west_pri_data_15, west_pri_data_14, west_pri_data_13, west_pri_data_12, west_pri_data_11, west_pri_data_10, west_pri_data_9, west_pri_data_8, west_pri_data_7, west_pri_data_6, west_pri_data_5, west_pri_data_4, west_pri_data_3, west_pri_data_2, west_pri_data_1, west_pri_data_0}),
    .pri_first(west_pri_first),
    .pri_tag({west_pri_tag_7, west_pri_tag_6, west_pri_tag_5, west_pri_tag_4, west_pri_tag_3, west_pri_tag_2, west_pri_tag_1, west_pri_tag_0}),
    .pri_ready(west_pri_ready),
    .llr_valid(west_llr_valid),
    .llr_data({west_llr_data_191, west_llr_data_190, west_llr_data_189, west_llr_data_188, west_llr_data_187, west_llr_data_186, west_llr_data_185, west_llr_data_184, west_llr_data_183, west_llr_data_182, west_llr_data_181, west_llr_data_180, west_llr_data_179, west_llr_data_178, west_llr_data_177, west_llr_data_176, west_llr_data_175, west_llr_data_174, west_llr_data_173, west_llr_data_172, west_llr_data_171, west_llr_data_170, west_llr_data_169, west_llr_data_168, west_llr_data_167, west_llr_data_166, west_llr_data_165, west_llr_data_164, west_llr_data_163, west_llr_data_162, west_llr_data_161, west_llr_data_160, west_llr_data_159, west_llr_data_158, west_llr_data_157, west_llr_data_156, west_llr_data_155, west_llr_data_154, west_llr_data_153, west_llr_data_152, west_llr_data_151, west_llr_data_150, west_llr_data_149, west_llr_data_148, west_llr_data_147, west_llr_data_146, west_llr_data_145, west_llr_data_144, west_llr_data_143, west_llr_data_142, west_llr_data_141, west_llr_data_140, west_llr_data_139, west_llr_data_138, west_llr_data_137, west_llr_data_136, west_llr_data_135, west_llr_data_134, west_llr_data_133, west_llr_data_132, west_llr_data_131, west_llr_data_130, west_llr_data_129, west_llr_data_128, west_llr_data_127, west_llr_data_126, west_llr_data_125, west_llr_data_124, west_llr_data_123, west_llr_data_122, west_llr_data_121, west_llr_data_120, west_llr_data_119, west_llr_data_118, west_llr_data_117, west_llr_data_116, west_llr_data_115, west_llr_data_114, west_llr_data_113, west_llr_data_112, west_llr_data_111, west_llr_data_110, west_llr_data_109, west_llr_data_108, west_llr_data_107, west_llr_data_106, west_llr_data_105, west_llr_data_104, west_llr_data_103, west_llr_data_102, west_llr_data_101, west_llr_data_100, west_llr_data_99, west_llr_data_98, west_llr_data_97, west_llr_data_96, west_llr_data_95, west_llr_data_94, west_llr_data_93, west_llr_data_92, west_llr_data_91, west_llr_data_90, west_llr_data_89, west_llr_data_88, west_llr_data_87, west_llr_data_86, west_llr_data_85, west_llr_data_84, west_llr_data_83, west_llr_data_82, west_llr_data_81, west_llr_data_80, west_llr_data_79, west_llr_data_78, west_llr_data_77, west_llr_data_76, west_llr_data_75, west_llr_data_74, west_llr_data_73, west_llr_data_72, west_llr_data_71, west_llr_data_70, west_llr_data_69, west_llr_data_68, west_llr_data_67, west_llr_data_66, west_llr_data_65, west_llr_data_64, west_llr_data_63, west_llr_data_62, west_llr_data_61, west_llr_data_60, west_llr_data_59, west_llr_data_58, west_llr_data_57, west_llr_data_56, west_llr_data_55, west_llr_data_54, west_llr_data_53, west_llr_data_52, west_llr_data_51, west_llr_data_50, west_llr_data_49, west_llr_data_48, west_llr_data_47, west_llr_data_46, west_llr_data_45, west_llr_data_44, west_llr_data_43, west_llr_data_42, west_llr_data_41, west_llr_data_40, west_llr_data_39, west_llr_data_38, west_llr_data_37, west_llr_data_36, west_llr_data_35, west_llr_data_34, west_llr_data_33, west_llr_data_32, west_llr_data_31, west_llr_data_30, west_llr_data_29, west_llr_data_28, west_llr_data_27, west_llr_data_26, west_llr_data_25, west_llr_data_24, west_llr_data_23, west_llr_data_22, west_llr_data_21, west_llr_data_20, west_llr_data_19, west_llr_data_18, west_llr_data_17, west_llr_data_16, west_llr_data_15, west_llr_data_14, west_llr_data_13, west_llr_data_12, west_llr_data_11, west_llr_data_10, west_llr_data_9, west_llr_data_8, west_llr_data_7, west_llr_data_6, west_llr_data_5, west_llr_data_4, west_llr_data_3, west_llr_data_2, west_llr_data_1, west_llr_data_0}),
    .llr_echo(west_llr_echo),
    .llr_last(west_llr_last),
    .llr_ready(west_llr_ready),
    .test_mode(west_test_mode),
    .scan_en(west_scan_en),
    .scan_in({west_scan_in_23, west_scan_in_22, west_scan_in_21, west_scan_in_20, west_scan_in_19, west_scan_in_18, west_scan_in_17, west_scan_in_16, west_scan_in_15, west_scan_in_14, west_scan_in_13, west_scan_in_12, west_scan_in_11, west_scan_in_10, west_scan_in_9, west_scan_in_8, west_scan_in_7, west_scan_in_6, west_scan_in_5, west_scan_in_4, west_scan_in_3, west_scan_in_2, west_scan_in_1, west_scan_in_0}),
    .scan_out({west_scan_out_23, west_scan_out_22, west_scan_out_21, west_scan_out_20, west_scan_out_19, west_scan_out_18, west_scan_out_17, west_scan_out_16, west_scan_out_15, west_scan_out_14, west_scan_out_13, west_scan_out_12, west_scan_out_11, west_scan_out_10, west_scan_out_9, west_scan_out_8, west_scan_out_7, west_scan_out_6, west_scan_out_5, west_scan_out_4, west_scan_out_3, west_scan_out_2, west_scan_out_1, west_scan_out_0}),
    .bist_mode(west_bist_mode),
    .bist_start(west_bist_start),
    .bist_done(west_bist_done),
    .bist_fail({west_bist_fail_33, west_bist_fail_32, west_bist_fail_31, west_bist_fail_30, west_bist_fail_29, west_bist_fail_28, west_bist_fail_27, west_bist_fail_26, west_bist_fail_25, west_bist_fail_24, west_bist_fail_23, west_bist_fail_22, west_bist_fail_21, west_bist_fail_20, west_bist_fail_19, west_bist_fail_18, west_bist_fail_17, west_bist_fail_16, west_bist_fail_15, west_bist_fail_14, west_bist_fail_13, west_bist_fail_12, west_bist_fail_11, west_bist_fail_10, west_bist_fail_9, west_bist_fail_8, west_bist_fail_7, west_bist_fail_6, west_bist_fail_5, west_bist_fail_4, west_bist_fail_3, west_bist_fail_2, west_bist_fail_1, west_bist_fail_0})
  );

  wire east_rst_n;
  wire east_qr_valid;
  wire east_qr_data_0;
  wire east_qr_data_1;
  wire east_qr_data_2;
  wire east_qr_data_3;
  wire east_qr_data_4;
  wire east_qr_data_5;
  wire east_qr_data_6;
  wire east_qr_data_7;
  wire east_qr_data_8;
  wire east_qr_data_9;
  wire east_qr_data_10;
  wire east_qr_data_11;
  wire east_qr_data_12;
  wire east_qr_data_13;
  wire east_qr_data_14;
  wire east_qr_data_15;
  wire east_qr_data_16;
  wire east_qr_data_17;
  wire east_qr_data_18;
  wire east_qr_data_19;
  wire east_qr_data_20;
  wire east_qr_data_21;
  wire east_qr_data_22;
  wire east_qr_data_23;
  wire east_qr_data_24;
  wire east_qr_data_25;
  wire east_qr_data_26;
  wire east_qr_data_27;
  wire east_qr_data_28;
  wire east_qr_data_29;
  wire east_qr_data_30;
  wire east_qr_data_31;
  wire east_qr_data_32;
  wire east_qr_data_33;
  wire east_qr_data_34;
  wire east_qr_data_35;
  wire east_qr_data_36;
  wire east_qr_data_37;
  wire east_qr_data_38;
  wire east_qr_data_39;
  wire east_qr_data_40;
  wire east_qr_data_41;
  wire east_qr_data_42;
  wire east_qr_data_43;
  wire east_qr_data_44;
  wire east_qr_data_45;
  wire east_qr_data_46;
  wire east_qr_data_47;
  wire east_qr_data_48;
  wire east_qr_data_49;
  wire east_qr_data_50;
  wire east_qr_data_51;
  wire east_qr_data_52;
  wire east_qr_data_53;
  wire east_qr_data_54;
  wire east_qr_data_55;
  wire east_qr_data_56;
  wire east_qr_data_57;
  wire east_qr_data_58;
  wire east_qr_data_59;
  wire east_qr_data_60;
  wire east_qr_data_61;
  wire east_qr_data_62;
  wire east_qr_data_63;
  wire east_qr_data_64;
  wire east_qr_data_65;
  wire east_qr_data_66;
  wire east_qr_data_67;
  wire east_qr_data_68;
  wire east_qr_data_69;
  wire east_qr_data_70;
  wire east_qr_data_71;
  wire east_qr_data_72;
  wire east_qr_data_73;
  wire east_qr_data_74;
  wire east_qr_data_75;
  wire east_qr_data_76;
  wire east_qr_data_77;
  wire east_qr_data_78;
  wire east_qr_data_79;
  wire east_qr_data_80;
  wire east_qr_data_81;
  wire east_qr_data_82;
  wire east_qr_data_83;
  wire east_qr_data_84;
  wire east_qr_data_85;
  wire east_qr_data_86;
  wire east_qr_data_87;
  wire east_qr_data_88;
  wire east_qr_data_89;
  wire east_qr_data_90;
  wire east_qr_data_91;
  wire east_qr_data_92;
  wire east_qr_data_93;
  wire east_qr_data_94;
  wire east_qr_data_95;
  wire east_qr_data_96;
  wire east_qr_data_97;
  wire east_qr_data_98;
  wire east_qr_data_99;
  wire east_qr_data_100;
  wire east_qr_data_101;
  wire east_qr_data_102;
  wire east_qr_data_103;
  wire east_qr_data_104;
  wire east_qr_data_105;
  wire east_qr_data_106;
  wire east_qr_data_107;
  wire east_qr_data_108;
  wire east_qr_data_109;
  wire east_qr_data_110;
  wire east_qr_data_111;
  wire east_qr_data_112;
  wire east_qr_data_113;
  wire east_qr_data_114;
  wire east_qr_data_115;
  wire east_qr_data_116;
  wire east_qr_data_117;
  wire east_qr_data_118;
  wire east_qr_data_119;
  wire east_qr_data_120;
  wire east_qr_data_121;
  wire east_qr_data_122;
  wire east_qr_data_123;
  wire east_qr_data_124;
  wire east_qr_data_125;
  wire east_qr_data_126;
  wire east_qr_data_127;
  wire east_qr_ready;
  wire east_pri_valid;
  wire east_pri_data_0;
  wire east_pri_data_1;
  wire east_pri_data_2;
  wire east_pri_data_3;
  wire east_pri_data_4;
  wire east_pri_data_5;
  wire east_pri_data_6;
  wire east_pri_data_7;
  wire east_pri_data_8;
  wire east_pri_data_9;
  wire east_pri_data_10;
  wire east_pri_data_11;
  wire east_pri_data_12;
  wire east_pri_data_13;
  wire east_pri_data_14;
  wire east_pri_data_15;
  wire east_pri_data_16;
  wire east_pri_data_17;
  wire east_pri_data_18;
  wire east_pri_data_19;
  wire east_pri_data_20;
  wire east_pri_data_21;
  wire east_pri_data_22;
  wire east_pri_data_23;
  wire east_pri_data_24;
  wire east_pri_data_25;
  wire east_pri_data_26;
  wire east_pri_data_27;
  wire east_pri_data_28;
  wire east_pri_data_29;
  wire east_pri_data_30;
  wire east_pri_data_31;
  wire east_pri_data_32;
  wire east_pri_data_33;
  wire east_pri_data_34;
  wire east_pri_data_35;
  wire east_pri_data_36;
  wire east_pri_data_37;
  wire east_pri_data_38;
  wire east_pri_data_39;
  wire east_pri_data_40;
  wire east_pri_data_41;
  wire east_pri_data_42;
  wire east_pri_data_43;
  wire east_pri_data_44;
  wire east_pri_data_45;
  wire east_pri_data_46;
  wire east_pri_data_47;
  wire east_pri_data_48;
  wire east_pri_data_49;
  wire east_pri_data_50;
  wire east_pri_data_51;
  wire east_pri_data_52;
  wire east_pri_data_53;
  wire east_pri_data_54;
  wire east_pri_data_55;
  wire east_pri_data_56;
  wire east_pri_data_57;
  wire east_pri_data_58;
  wire east_pri_data_59;
  wire east_pri_data_60;
  wire east_pri_data_61;
  wire east_pri_data_62;
  wire east_pri_data_63;
  wire east_pri_data_64;
  wire east_pri_data_65;
  wire east_pri_data_66;
  wire east_pri_data_67;
  wire east_pri_data_68;
  wire east_pri_data_69;
  wire east_pri_data_70;
  wire east_pri_data_71;
  wire east_pri_data_72;
  wire east_pri_data_73;
  wire east_pri_data_74;
  wire east_pri_data_75;
  wire east_pri_data_76;
  wire east_pri_data_77;
  wire east_pri_data_78;
  wire east_pri_data_79;
  wire east_pri_data_80;
  wire east_pri_data_81;
  wire east_pri_data_82;
  wire east_pri_data_83;
  wire east_pri_data_84;
  wire east_pri_data_85;
  wire east_pri_data_86;
  wire east_pri_data_87;
  wire east_pri_data_88;
  wire east_pri_data_89;
  wire east_pri_data_90;
  wire east_pri_data_91;
  wire east_pri_data_92;
  wire east_pri_data_93;
  wire east_pri_data_94;
  wire east_pri_data_95;
  wire east_pri_data_96;
  wire east_pri_data_97;
  wire east_pri_data_98;
  wire east_pri_data_99;
  wire east_pri_data_100;
  wire east_pri_data_101;
  wire east_pri_data_102;
  wire east_pri_data_103;
  wire east_pri_data_104;
  wire east_pri_data_105;
  wire east_pri_data_106;
  wire east_pri_data_107;
  wire east_pri_data_108;
  wire east_pri_data_109;
  wire east_pri_data_110;
  wire east_pri_data_111;
  wire east_pri_data_112;
  wire east_pri_data_113;
  wire east_pri_data_114;
  wire east_pri_data_115;
  wire east_pri_data_116;
  wire east_pri_data_117;
  wire east_pri_data_118;
  wire east_pri_data_119;
  wire east_pri_data_120;
  wire east_pri_data_121;
  wire east_pri_data_122;
  wire east_pri_data_123;
  wire east_pri_data_124;
  wire east_pri_data_125;
  wire east_pri_data_126;
  wire east_pri_data_127;
  wire east_pri_data_128;
  wire east_pri_data_129;
  wire east_pri_data_130;
  wire east_pri_data_131;
  wire east_pri_data_132;
  wire east_pri_data_133;
  wire east_pri_data_134;
  wire east_pri_data_135;
  wire east_pri_data_136;
  wire east_pri_data_137;
  wire east_pri_data_138;
  wire east_pri_data_139;
  wire east_pri_data_140;
  wire east_pri_data_141;
  wire east_pri_data_142;
  wire east_pri_data_143;
  wire east_pri_data_144;
  wire east_pri_data_145;
  wire east_pri_data_146;
  wire east_pri_data_147;
  wire east_pri_data_148;
  wire east_pri_data_149;
  wire east_pri_data_150;
  wire east_pri_data_151;
  wire east_pri_data_152;
  wire east_pri_data_153;
  wire east_pri_data_154;
  wire east_pri_data_155;
  wire east_pri_data_156;
  wire east_pri_data_157;
  wire east_pri_data_158;
  wire east_pri_data_159;
  wire east_pri_data_160;
  wire east_pri_data_161;
  wire east_pri_data_162;
  wire east_pri_data_163;
  wire east_pri_data_164;
  wire east_pri_data_165;
  wire east_pri_data_166;
  wire east_pri_data_167;
  wire east_pri_data_168;
  wire east_pri_data_169;
  wire east_pri_data_170;
  wire east_pri_data_171;
  wire east_pri_data_172;
  wire east_pri_data_173;
  wire east_pri_data_174;
  wire east_pri_data_175;
  wire east_pri_data_176;
  wire east_pri_data_177;
  wire east_pri_data_178;
  wire east_pri_data_179;
  wire east_pri_data_180;
  wire east_pri_data_181;
  wire east_pri_data_182;
  wire east_pri_data_183;
  wire east_pri_data_184;
  wire east_pri_data_185;
  wire east_pri_data_186;
  wire east_pri_data_187;
  wire east_pri_data_188;
  wire east_pri_data_189;
  wire east_pri_data_190;
  wire east_pri_data_191;
  wire east_pri_first;
  wire east_pri_tag_0;
  wire east_pri_tag_1;
  wire east_pri_tag_2;
  wire east_pri_tag_3;
  wire east_pri_tag_4;
  wire east_pri_tag_5;
  wire east_pri_tag_6;
  wire east_pri_tag_7;
  wire east_pri_ready;
  wire east_llr_valid;
  wire east_llr_data_0;
  wire east_llr_data_1;
  wire east_llr_data_2;
  wire east_llr_data_3;
  wire east_llr_data_4;
  wire east_llr_data_5;
  wire east_llr_data_6;
  wire east_llr_data_7;
  wire east_llr_data_8;
  wire east_llr_data_9;
  wire east_llr_data_10;
  wire east_llr_data_11;
  wire east_llr_data_12;
  wire east_llr_data_13;
  wire east_llr_data_14;
  wire east_llr_data_15;
  wire east_llr_data_16;
  wire east_llr_data_17;
  wire east_llr_data_18;
  wire east_llr_data_19;
  wire east_llr_data_20;
  wire east_llr_data_21;
  wire east_llr_data_22;
  wire east_llr_data_23;
  wire east_llr_data_24;
  wire east_llr_data_25;
  wire east_llr_data_26;
  wire east_llr_data_27;
  wire east_llr_data_28;
  wire east_llr_data_29;
  wire east_llr_data_30;
  wire east_llr_data_31;
  wire east_llr_data_32;
  wire east_llr_data_33;
  wire east_llr_data_34;
  wire east_llr_data_35;
  wire east_llr_data_36;
  wire east_llr_data_37;
  wire east_llr_data_38;
  wire east_llr_data_39;
  wire east_llr_data_40;
  wire east_llr_data_41;
  wire east_llr_data_42;
  wire east_llr_data_43;
  wire east_llr_data_44;
  wire east_llr_data_45;
  wire east_llr_data_46;
  wire east_llr_data_47;
  wire east_llr_data_48;
  wire east_llr_data_49;
  wire east_llr_data_50;
  wire east_llr_data_51;
  wire east_llr_data_52;
  wire east_llr_data_53;
  wire east_llr_data_54;
  wire east_llr_data_55;
  wire east_llr_data_56;
  wire east_llr_data_57;
  wire east_llr_data_58;
  wire east_llr_data_59;
  wire east_llr_data_60;
  wire east_llr_data_61;
  wire east_llr_data_62;
  wire east_llr_data_63;
  wire east_llr_data_64;
  wire east_llr_data_65;
  wire east_llr_data_66;
  wire east_llr_data_67;
  wire east_llr_data_68;
  wire east_llr_data_69;
  wire east_llr_data_70;
  wire east_llr_data_71;
  wire east_llr_data_72;
  wire east_llr_data_73;
  wire east_llr_data_74;
  wire east_llr_data_75;
  wire east_llr_data_76;
  wire east_llr_data_77;
  wire east_llr_data_78;
  wire east_llr_data_79;
  wire east_llr_data_80;
  wire east_llr_data_81;
  wire east_llr_data_82;
  wire east_llr_data_83;
  wire east_llr_data_84;
  wire east_llr_data_85;
  wire east_llr_data_86;
  wire east_llr_data_87;
  wire east_llr_data_88;
  wire east_llr_data_89;
  wire east_llr_data_90;
  wire east_llr_data_91;
  wire east_llr_data_92;
  wire east_llr_data_93;
  wire east_llr_data_94;
  wire east_llr_data_95;
  wire east_llr_data_96;
  wire east_llr_data_97;
  wire east_llr_data_98;
  wire east_llr_data_99;
  wire east_llr_data_100;
  wire east_llr_data_101;
  wire east_llr_data_102;
  wire east_llr_data_103;
  wire east_llr_data_104;
  wire east_llr_data_105;
  wire east_llr_data_106;
  wire east_llr_data_107;
  wire east_llr_data_108;
  wire east_llr_data_109;
  wire east_llr_data_110;
  wire east_llr_data_111;
  wire east_llr_data_112;
  wire east_llr_data_113;
  wire east_llr_data_114;
  wire east_llr_data_115;
  wire east_llr_data_116;
  wire east_llr_data_117;
  wire east_llr_data_118;
  wire east_llr_data_119;
  wire east_llr_data_120;
  wire east_llr_data_121;
  wire east_llr_data_122;
  wire east_llr_data_123;
  wire east_llr_data_124;
  wire east_llr_data_125;
  wire east_llr_data_126;
  wire east_llr_data_127;
  wire east_llr_data_128;
  wire east_llr_data_129;
  wire east_llr_data_130;
  wire east_llr_data_131;
  wire east_llr_data_132;
  wire east_llr_data_133;
  wire east_llr_data_134;
  wire east_llr_data_135;
  wire east_llr_data_136;
  wire east_llr_data_137;
  wire east_llr_data_138;
  wire east_llr_data_139;
  wire east_llr_data_140;
  wire east_llr_data_141;
  wire east_llr_data_142;
  wire east_llr_data_143;
  wire east_llr_data_144;
  wire east_llr_data_145;
  wire east_llr_data_146;
  wire east_llr_data_147;
  wire east_llr_data_148;
  wire east_llr_data_149;
  wire east_llr_data_150;
  wire east_llr_data_151;
  wire east_llr_data_152;
  wire east_llr_data_153;
  wire east_llr_data_154;
  wire east_llr_data_155;
  wire east_llr_data_156;
  wire east_llr_data_157;
  wire east_llr_data_158;
  wire east_llr_data_159;
  wire east_llr_data_160;
  wire east_llr_data_161;
  wire east_llr_data_162;
  wire east_llr_data_163;
  wire east_llr_data_164;
  wire east_llr_data_165;
  wire east_llr_data_166;
  wire east_llr_data_167;
  wire east_llr_data_168;
  wire east_llr_data_169;
  wire east_llr_data_170;
  wire east_llr_data_171;
  wire east_llr_data_172;
  wire east_llr_data_173;
  wire east_llr_data_174;
  wire east_llr_data_175;
  wire east_llr_data_176;
  wire east_llr_data_177;
  wire east_llr_data_178;
  wire east_llr_data_179;
  wire east_llr_data_180;
  wire east_llr_data_181;
  wire east_llr_data_182;
  wire east_llr_data_183;
  wire east_llr_data_184;
  wire east_llr_data_185;
  wire east_llr_data_186;
  wire east_llr_data_187;
  wire east_llr_data_188;
  wire east_llr_data_189;
  wire east_llr_data_190;
  wire east_llr_data_191;
  wire east_llr_echo;
  wire east_llr_last;
  wire east_llr_ready;
  wire east_test_mode;
  wire east_scan_en;
  wire east_scan_in_0;
  wire east_scan_in_1;
  wire east_scan_in_2;
  wire east_scan_in_3;
  wire east_scan_in_4;
  wire east_scan_in_5;
  wire east_scan_in_6;
  wire east_scan_in_7;
  wire east_scan_in_8;
  wire east_scan_in_9;
  wire east_scan_in_10;
  wire east_scan_in_11;
  wire east_scan_in_12;
  wire east_scan_in_13;
  wire east_scan_in_14;
  wire east_scan_in_15;
  wire east_scan_in_16;
  wire east_scan_in_17;
  wire east_scan_in_18;
  wire east_scan_in_19;
  wire east_scan_in_20;
  wire east_scan_in_21;
  wire east_scan_in_22;
  wire east_scan_in_23;
  wire east_scan_out_0;
  wire east_scan_out_1;
  wire east_scan_out_2;
  wire east_scan_out_3;
  wire east_scan_out_4;
  wire east_scan_out_5;
  wire east_scan_out_6;
  wire east_scan_out_7;
  wire east_scan_out_8;
  wire east_scan_out_9;
  wire east_scan_out_10;
  wire east_scan_out_11;
  wire east_scan_out_12;
  wire east_scan_out_13;
  wire east_scan_out_14;
  wire east_scan_out_15;
  wire east_scan_out_16;
  wire east_scan_out_17;
  wire east_scan_out_18;
  wire east_scan_out_19;
  wire east_scan_out_20;
  wire east_scan_out_21;
  wire east_scan_out_22;
  wire east_scan_out_23;
  wire east_bist_mode;
  wire east_bist_start;
  wire east_bist_done;
  wire east_bist_fail_0;
  wire east_bist_fail_1;
  wire east_bist_fail_2;
  wire east_bist_fail_3;
  wire east_bist_fail_4;
  wire east_bist_fail_5;
  wire east_bist_fail_6;
  wire east_bist_fail_7;
  wire east_bist_fail_8;
  wire east_bist_fail_9;
  wire east_bist_fail_10;
  wire east_bist_fail_11;
  wire east_bist_fail_12;
  wire east_bist_fail_13;
  wire east_bist_fail_14;
  wire east_bist_fail_15;
  wire east_bist_fail_16;
  wire east_bist_fail_17;
  wire east_bist_fail_18;
  wire east_bist_fail_19;
  wire east_bist_fail_20;
  wire east_bist_fail_21;
  wire east_bist_fail_22;
  wire east_bist_fail_23;
  wire east_bist_fail_24;
  wire east_bist_fail_25;
  wire east_bist_fail_26;
  wire east_bist_fail_27;
  wire east_bist_fail_28;
  wire east_bist_fail_29;
  wire east_bist_fail_30;
  wire east_bist_fail_31;
  wire east_bist_fail_32;
  wire east_bist_fail_33;
  DFFHQNx1_ASAP7_75t_R east_in_rst_n (.CLK(clk), .D(east_d_rst_n), .QN(east_rst_n));
  DFFHQNx1_ASAP7_75t_R east_in_qr_valid (.CLK(clk), .D(east_d_qr_valid), .QN(east_qr_valid));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_0 (.CLK(clk), .D(east_d_qr_data_0), .QN(east_qr_data_0));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_1 (.CLK(clk), .D(east_d_qr_data_1), .QN(east_qr_data_1));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_2 (.CLK(clk), .D(east_d_qr_data_2), .QN(east_qr_data_2));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_3 (.CLK(clk), .D(east_d_qr_data_3), .QN(east_qr_data_3));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_4 (.CLK(clk), .D(east_d_qr_data_4), .QN(east_qr_data_4));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_5 (.CLK(clk), .D(east_d_qr_data_5), .QN(east_qr_data_5));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_6 (.CLK(clk), .D(east_d_qr_data_6), .QN(east_qr_data_6));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_7 (.CLK(clk), .D(east_d_qr_data_7), .QN(east_qr_data_7));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_8 (.CLK(clk), .D(east_d_qr_data_8), .QN(east_qr_data_8));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_9 (.CLK(clk), .D(east_d_qr_data_9), .QN(east_qr_data_9));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_10 (.CLK(clk), .D(east_d_qr_data_10), .QN(east_qr_data_10));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_11 (.CLK(clk), .D(east_d_qr_data_11), .QN(east_qr_data_11));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_12 (.CLK(clk), .D(east_d_qr_data_12), .QN(east_qr_data_12));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_13 (.CLK(clk), .D(east_d_qr_data_13), .QN(east_qr_data_13));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_14 (.CLK(clk), .D(east_d_qr_data_14), .QN(east_qr_data_14));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_15 (.CLK(clk), .D(east_d_qr_data_15), .QN(east_qr_data_15));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_16 (.CLK(clk), .D(east_d_qr_data_16), .QN(east_qr_data_16));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_17 (.CLK(clk), .D(east_d_qr_data_17), .QN(east_qr_data_17));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_18 (.CLK(clk), .D(east_d_qr_data_18), .QN(east_qr_data_18));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_19 (.CLK(clk), .D(east_d_qr_data_19), .QN(east_qr_data_19));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_20 (.CLK(clk), .D(east_d_qr_data_20), .QN(east_qr_data_20));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_21 (.CLK(clk), .D(east_d_qr_data_21), .QN(east_qr_data_21));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_22 (.CLK(clk), .D(east_d_qr_data_22), .QN(east_qr_data_22));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_23 (.CLK(clk), .D(east_d_qr_data_23), .QN(east_qr_data_23));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_24 (.CLK(clk), .D(east_d_qr_data_24), .QN(east_qr_data_24));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_25 (.CLK(clk), .D(east_d_qr_data_25), .QN(east_qr_data_25));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_26 (.CLK(clk), .D(east_d_qr_data_26), .QN(east_qr_data_26));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_27 (.CLK(clk), .D(east_d_qr_data_27), .QN(east_qr_data_27));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_28 (.CLK(clk), .D(east_d_qr_data_28), .QN(east_qr_data_28));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_29 (.CLK(clk), .D(east_d_qr_data_29), .QN(east_qr_data_29));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_30 (.CLK(clk), .D(east_d_qr_data_30), .QN(east_qr_data_30));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_31 (.CLK(clk), .D(east_d_qr_data_31), .QN(east_qr_data_31));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_32 (.CLK(clk), .D(east_d_qr_data_32), .QN(east_qr_data_32));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_33 (.CLK(clk), .D(east_d_qr_data_33), .QN(east_qr_data_33));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_34 (.CLK(clk), .D(east_d_qr_data_34), .QN(east_qr_data_34));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_35 (.CLK(clk), .D(east_d_qr_data_35), .QN(east_qr_data_35));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_36 (.CLK(clk), .D(east_d_qr_data_36), .QN(east_qr_data_36));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_37 (.CLK(clk), .D(east_d_qr_data_37), .QN(east_qr_data_37));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_38 (.CLK(clk), .D(east_d_qr_data_38), .QN(east_qr_data_38));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_39 (.CLK(clk), .D(east_d_qr_data_39), .QN(east_qr_data_39));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_40 (.CLK(clk), .D(east_d_qr_data_40), .QN(east_qr_data_40));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_41 (.CLK(clk), .D(east_d_qr_data_41), .QN(east_qr_data_41));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_42 (.CLK(clk), .D(east_d_qr_data_42), .QN(east_qr_data_42));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_43 (.CLK(clk), .D(east_d_qr_data_43), .QN(east_qr_data_43));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_44 (.CLK(clk), .D(east_d_qr_data_44), .QN(east_qr_data_44));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_45 (.CLK(clk), .D(east_d_qr_data_45), .QN(east_qr_data_45));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_46 (.CLK(clk), .D(east_d_qr_data_46), .QN(east_qr_data_46));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_47 (.CLK(clk), .D(east_d_qr_data_47), .QN(east_qr_data_47));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_48 (.CLK(clk), .D(east_d_qr_data_48), .QN(east_qr_data_48));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_49 (.CLK(clk), .D(east_d_qr_data_49), .QN(east_qr_data_49));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_50 (.CLK(clk), .D(east_d_qr_data_50), .QN(east_qr_data_50));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_51 (.CLK(clk), .D(east_d_qr_data_51), .QN(east_qr_data_51));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_52 (.CLK(clk), .D(east_d_qr_data_52), .QN(east_qr_data_52));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_53 (.CLK(clk), .D(east_d_qr_data_53), .QN(east_qr_data_53));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_54 (.CLK(clk), .D(east_d_qr_data_54), .QN(east_qr_data_54));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_55 (.CLK(clk), .D(east_d_qr_data_55), .QN(east_qr_data_55));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_56 (.CLK(clk), .D(east_d_qr_data_56), .QN(east_qr_data_56));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_57 (.CLK(clk), .D(east_d_qr_data_57), .QN(east_qr_data_57));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_58 (.CLK(clk), .D(east_d_qr_data_58), .QN(east_qr_data_58));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_59 (.CLK(clk), .D(east_d_qr_data_59), .QN(east_qr_data_59));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_60 (.CLK(clk), .D(east_d_qr_data_60), .QN(east_qr_data_60));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_61 (.CLK(clk), .D(east_d_qr_data_61), .QN(east_qr_data_61));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_62 (.CLK(clk), .D(east_d_qr_data_62), .QN(east_qr_data_62));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_63 (.CLK(clk), .D(east_d_qr_data_63), .QN(east_qr_data_63));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_64 (.CLK(clk), .D(east_d_qr_data_64), .QN(east_qr_data_64));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_65 (.CLK(clk), .D(east_d_qr_data_65), .QN(east_qr_data_65));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_66 (.CLK(clk), .D(east_d_qr_data_66), .QN(east_qr_data_66));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_67 (.CLK(clk), .D(east_d_qr_data_67), .QN(east_qr_data_67));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_68 (.CLK(clk), .D(east_d_qr_data_68), .QN(east_qr_data_68));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_69 (.CLK(clk), .D(east_d_qr_data_69), .QN(east_qr_data_69));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_70 (.CLK(clk), .D(east_d_qr_data_70), .QN(east_qr_data_70));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_71 (.CLK(clk), .D(east_d_qr_data_71), .QN(east_qr_data_71));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_72 (.CLK(clk), .D(east_d_qr_data_72), .QN(east_qr_data_72));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_73 (.CLK(clk), .D(east_d_qr_data_73), .QN(east_qr_data_73));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_74 (.CLK(clk), .D(east_d_qr_data_74), .QN(east_qr_data_74));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_75 (.CLK(clk), .D(east_d_qr_data_75), .QN(east_qr_data_75));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_76 (.CLK(clk), .D(east_d_qr_data_76), .QN(east_qr_data_76));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_77 (.CLK(clk), .D(east_d_qr_data_77), .QN(east_qr_data_77));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_78 (.CLK(clk), .D(east_d_qr_data_78), .QN(east_qr_data_78));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_79 (.CLK(clk), .D(east_d_qr_data_79), .QN(east_qr_data_79));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_80 (.CLK(clk), .D(east_d_qr_data_80), .QN(east_qr_data_80));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_81 (.CLK(clk), .D(east_d_qr_data_81), .QN(east_qr_data_81));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_82 (.CLK(clk), .D(east_d_qr_data_82), .QN(east_qr_data_82));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_83 (.CLK(clk), .D(east_d_qr_data_83), .QN(east_qr_data_83));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_84 (.CLK(clk), .D(east_d_qr_data_84), .QN(east_qr_data_84));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_85 (.CLK(clk), .D(east_d_qr_data_85), .QN(east_qr_data_85));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_86 (.CLK(clk), .D(east_d_qr_data_86), .QN(east_qr_data_86));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_87 (.CLK(clk), .D(east_d_qr_data_87), .QN(east_qr_data_87));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_88 (.CLK(clk), .D(east_d_qr_data_88), .QN(east_qr_data_88));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_89 (.CLK(clk), .D(east_d_qr_data_89), .QN(east_qr_data_89));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_90 (.CLK(clk), .D(east_d_qr_data_90), .QN(east_qr_data_90));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_91 (.CLK(clk), .D(east_d_qr_data_91), .QN(east_qr_data_91));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_92 (.CLK(clk), .D(east_d_qr_data_92), .QN(east_qr_data_92));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_93 (.CLK(clk), .D(east_d_qr_data_93), .QN(east_qr_data_93));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_94 (.CLK(clk), .D(east_d_qr_data_94), .QN(east_qr_data_94));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_95 (.CLK(clk), .D(east_d_qr_data_95), .QN(east_qr_data_95));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_96 (.CLK(clk), .D(east_d_qr_data_96), .QN(east_qr_data_96));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_97 (.CLK(clk), .D(east_d_qr_data_97), .QN(east_qr_data_97));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_98 (.CLK(clk), .D(east_d_qr_data_98), .QN(east_qr_data_98));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_99 (.CLK(clk), .D(east_d_qr_data_99), .QN(east_qr_data_99));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_100 (.CLK(clk), .D(east_d_qr_data_100), .QN(east_qr_data_100));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_101 (.CLK(clk), .D(east_d_qr_data_101), .QN(east_qr_data_101));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_102 (.CLK(clk), .D(east_d_qr_data_102), .QN(east_qr_data_102));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_103 (.CLK(clk), .D(east_d_qr_data_103), .QN(east_qr_data_103));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_104 (.CLK(clk), .D(east_d_qr_data_104), .QN(east_qr_data_104));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_105 (.CLK(clk), .D(east_d_qr_data_105), .QN(east_qr_data_105));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_106 (.CLK(clk), .D(east_d_qr_data_106), .QN(east_qr_data_106));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_107 (.CLK(clk), .D(east_d_qr_data_107), .QN(east_qr_data_107));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_108 (.CLK(clk), .D(east_d_qr_data_108), .QN(east_qr_data_108));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_109 (.CLK(clk), .D(east_d_qr_data_109), .QN(east_qr_data_109));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_110 (.CLK(clk), .D(east_d_qr_data_110), .QN(east_qr_data_110));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_111 (.CLK(clk), .D(east_d_qr_data_111), .QN(east_qr_data_111));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_112 (.CLK(clk), .D(east_d_qr_data_112), .QN(east_qr_data_112));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_113 (.CLK(clk), .D(east_d_qr_data_113), .QN(east_qr_data_113));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_114 (.CLK(clk), .D(east_d_qr_data_114), .QN(east_qr_data_114));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_115 (.CLK(clk), .D(east_d_qr_data_115), .QN(east_qr_data_115));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_116 (.CLK(clk), .D(east_d_qr_data_116), .QN(east_qr_data_116));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_117 (.CLK(clk), .D(east_d_qr_data_117), .QN(east_qr_data_117));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_118 (.CLK(clk), .D(east_d_qr_data_118), .QN(east_qr_data_118));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_119 (.CLK(clk), .D(east_d_qr_data_119), .QN(east_qr_data_119));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_120 (.CLK(clk), .D(east_d_qr_data_120), .QN(east_qr_data_120));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_121 (.CLK(clk), .D(east_d_qr_data_121), .QN(east_qr_data_121));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_122 (.CLK(clk), .D(east_d_qr_data_122), .QN(east_qr_data_122));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_123 (.CLK(clk), .D(east_d_qr_data_123), .QN(east_qr_data_123));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_124 (.CLK(clk), .D(east_d_qr_data_124), .QN(east_qr_data_124));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_125 (.CLK(clk), .D(east_d_qr_data_125), .QN(east_qr_data_125));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_126 (.CLK(clk), .D(east_d_qr_data_126), .QN(east_qr_data_126));
  DFFHQNx1_ASAP7_75t_R east_in_qr_data_127 (.CLK(clk), .D(east_d_qr_data_127), .QN(east_qr_data_127));
  DFFHQNx1_ASAP7_75t_R east_out_qr_ready (.CLK(clk), .D(east_qr_ready), .QN(east_q_qr_ready));
  DFFHQNx1_ASAP7_75t_R east_in_pri_valid (.CLK(clk), .D(east_d_pri_valid), .QN(east_pri_valid));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_0 (.CLK(clk), .D(east_d_pri_data_0), .QN(east_pri_data_0));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_1 (.CLK(clk), .D(east_d_pri_data_1), .QN(east_pri_data_1));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_2 (.CLK(clk), .D(east_d_pri_data_2), .QN(east_pri_data_2));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_3 (.CLK(clk), .D(east_d_pri_data_3), .QN(east_pri_data_3));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_4 (.CLK(clk), .D(east_d_pri_data_4), .QN(east_pri_data_4));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_5 (.CLK(clk), .D(east_d_pri_data_5), .QN(east_pri_data_5));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_6 (.CLK(clk), .D(east_d_pri_data_6), .QN(east_pri_data_6));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_7 (.CLK(clk), .D(east_d_pri_data_7), .QN(east_pri_data_7));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_8 (.CLK(clk), .D(east_d_pri_data_8), .QN(east_pri_data_8));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_9 (.CLK(clk), .D(east_d_pri_data_9), .QN(east_pri_data_9));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_10 (.CLK(clk), .D(east_d_pri_data_10), .QN(east_pri_data_10));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_11 (.CLK(clk), .D(east_d_pri_data_11), .QN(east_pri_data_11));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_12 (.CLK(clk), .D(east_d_pri_data_12), .QN(east_pri_data_12));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_13 (.CLK(clk), .D(east_d_pri_data_13), .QN(east_pri_data_13));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_14 (.CLK(clk), .D(east_d_pri_data_14), .QN(east_pri_data_14));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_15 (.CLK(clk), .D(east_d_pri_data_15), .QN(east_pri_data_15));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_16 (.CLK(clk), .D(east_d_pri_data_16), .QN(east_pri_data_16));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_17 (.CLK(clk), .D(east_d_pri_data_17), .QN(east_pri_data_17));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_18 (.CLK(clk), .D(east_d_pri_data_18), .QN(east_pri_data_18));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_19 (.CLK(clk), .D(east_d_pri_data_19), .QN(east_pri_data_19));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_20 (.CLK(clk), .D(east_d_pri_data_20), .QN(east_pri_data_20));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_21 (.CLK(clk), .D(east_d_pri_data_21), .QN(east_pri_data_21));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_22 (.CLK(clk), .D(east_d_pri_data_22), .QN(east_pri_data_22));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_23 (.CLK(clk), .D(east_d_pri_data_23), .QN(east_pri_data_23));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_24 (.CLK(clk), .D(east_d_pri_data_24), .QN(east_pri_data_24));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_25 (.CLK(clk), .D(east_d_pri_data_25), .QN(east_pri_data_25));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_26 (.CLK(clk), .D(east_d_pri_data_26), .QN(east_pri_data_26));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_27 (.CLK(clk), .D(east_d_pri_data_27), .QN(east_pri_data_27));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_28 (.CLK(clk), .D(east_d_pri_data_28), .QN(east_pri_data_28));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_29 (.CLK(clk), .D(east_d_pri_data_29), .QN(east_pri_data_29));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_30 (.CLK(clk), .D(east_d_pri_data_30), .QN(east_pri_data_30));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_31 (.CLK(clk), .D(east_d_pri_data_31), .QN(east_pri_data_31));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_32 (.CLK(clk), .D(east_d_pri_data_32), .QN(east_pri_data_32));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_33 (.CLK(clk), .D(east_d_pri_data_33), .QN(east_pri_data_33));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_34 (.CLK(clk), .D(east_d_pri_data_34), .QN(east_pri_data_34));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_35 (.CLK(clk), .D(east_d_pri_data_35), .QN(east_pri_data_35));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_36 (.CLK(clk), .D(east_d_pri_data_36), .QN(east_pri_data_36));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_37 (.CLK(clk), .D(east_d_pri_data_37), .QN(east_pri_data_37));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_38 (.CLK(clk), .D(east_d_pri_data_38), .QN(east_pri_data_38));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_39 (.CLK(clk), .D(east_d_pri_data_39), .QN(east_pri_data_39));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_40 (.CLK(clk), .D(east_d_pri_data_40), .QN(east_pri_data_40));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_41 (.CLK(clk), .D(east_d_pri_data_41), .QN(east_pri_data_41));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_42 (.CLK(clk), .D(east_d_pri_data_42), .QN(east_pri_data_42));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_43 (.CLK(clk), .D(east_d_pri_data_43), .QN(east_pri_data_43));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_44 (.CLK(clk), .D(east_d_pri_data_44), .QN(east_pri_data_44));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_45 (.CLK(clk), .D(east_d_pri_data_45), .QN(east_pri_data_45));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_46 (.CLK(clk), .D(east_d_pri_data_46), .QN(east_pri_data_46));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_47 (.CLK(clk), .D(east_d_pri_data_47), .QN(east_pri_data_47));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_48 (.CLK(clk), .D(east_d_pri_data_48), .QN(east_pri_data_48));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_49 (.CLK(clk), .D(east_d_pri_data_49), .QN(east_pri_data_49));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_50 (.CLK(clk), .D(east_d_pri_data_50), .QN(east_pri_data_50));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_51 (.CLK(clk), .D(east_d_pri_data_51), .QN(east_pri_data_51));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_52 (.CLK(clk), .D(east_d_pri_data_52), .QN(east_pri_data_52));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_53 (.CLK(clk), .D(east_d_pri_data_53), .QN(east_pri_data_53));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_54 (.CLK(clk), .D(east_d_pri_data_54), .QN(east_pri_data_54));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_55 (.CLK(clk), .D(east_d_pri_data_55), .QN(east_pri_data_55));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_56 (.CLK(clk), .D(east_d_pri_data_56), .QN(east_pri_data_56));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_57 (.CLK(clk), .D(east_d_pri_data_57), .QN(east_pri_data_57));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_58 (.CLK(clk), .D(east_d_pri_data_58), .QN(east_pri_data_58));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_59 (.CLK(clk), .D(east_d_pri_data_59), .QN(east_pri_data_59));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_60 (.CLK(clk), .D(east_d_pri_data_60), .QN(east_pri_data_60));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_61 (.CLK(clk), .D(east_d_pri_data_61), .QN(east_pri_data_61));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_62 (.CLK(clk), .D(east_d_pri_data_62), .QN(east_pri_data_62));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_63 (.CLK(clk), .D(east_d_pri_data_63), .QN(east_pri_data_63));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_64 (.CLK(clk), .D(east_d_pri_data_64), .QN(east_pri_data_64));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_65 (.CLK(clk), .D(east_d_pri_data_65), .QN(east_pri_data_65));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_66 (.CLK(clk), .D(east_d_pri_data_66), .QN(east_pri_data_66));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_67 (.CLK(clk), .D(east_d_pri_data_67), .QN(east_pri_data_67));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_68 (.CLK(clk), .D(east_d_pri_data_68), .QN(east_pri_data_68));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_69 (.CLK(clk), .D(east_d_pri_data_69), .QN(east_pri_data_69));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_70 (.CLK(clk), .D(east_d_pri_data_70), .QN(east_pri_data_70));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_71 (.CLK(clk), .D(east_d_pri_data_71), .QN(east_pri_data_71));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_72 (.CLK(clk), .D(east_d_pri_data_72), .QN(east_pri_data_72));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_73 (.CLK(clk), .D(east_d_pri_data_73), .QN(east_pri_data_73));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_74 (.CLK(clk), .D(east_d_pri_data_74), .QN(east_pri_data_74));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_75 (.CLK(clk), .D(east_d_pri_data_75), .QN(east_pri_data_75));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_76 (.CLK(clk), .D(east_d_pri_data_76), .QN(east_pri_data_76));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_77 (.CLK(clk), .D(east_d_pri_data_77), .QN(east_pri_data_77));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_78 (.CLK(clk), .D(east_d_pri_data_78), .QN(east_pri_data_78));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_79 (.CLK(clk), .D(east_d_pri_data_79), .QN(east_pri_data_79));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_80 (.CLK(clk), .D(east_d_pri_data_80), .QN(east_pri_data_80));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_81 (.CLK(clk), .D(east_d_pri_data_81), .QN(east_pri_data_81));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_82 (.CLK(clk), .D(east_d_pri_data_82), .QN(east_pri_data_82));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_83 (.CLK(clk), .D(east_d_pri_data_83), .QN(east_pri_data_83));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_84 (.CLK(clk), .D(east_d_pri_data_84), .QN(east_pri_data_84));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_85 (.CLK(clk), .D(east_d_pri_data_85), .QN(east_pri_data_85));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_86 (.CLK(clk), .D(east_d_pri_data_86), .QN(east_pri_data_86));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_87 (.CLK(clk), .D(east_d_pri_data_87), .QN(east_pri_data_87));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_88 (.CLK(clk), .D(east_d_pri_data_88), .QN(east_pri_data_88));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_89 (.CLK(clk), .D(east_d_pri_data_89), .QN(east_pri_data_89));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_90 (.CLK(clk), .D(east_d_pri_data_90), .QN(east_pri_data_90));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_91 (.CLK(clk), .D(east_d_pri_data_91), .QN(east_pri_data_91));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_92 (.CLK(clk), .D(east_d_pri_data_92), .QN(east_pri_data_92));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_93 (.CLK(clk), .D(east_d_pri_data_93), .QN(east_pri_data_93));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_94 (.CLK(clk), .D(east_d_pri_data_94), .QN(east_pri_data_94));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_95 (.CLK(clk), .D(east_d_pri_data_95), .QN(east_pri_data_95));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_96 (.CLK(clk), .D(east_d_pri_data_96), .QN(east_pri_data_96));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_97 (.CLK(clk), .D(east_d_pri_data_97), .QN(east_pri_data_97));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_98 (.CLK(clk), .D(east_d_pri_data_98), .QN(east_pri_data_98));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_99 (.CLK(clk), .D(east_d_pri_data_99), .QN(east_pri_data_99));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_100 (.CLK(clk), .D(east_d_pri_data_100), .QN(east_pri_data_100));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_101 (.CLK(clk), .D(east_d_pri_data_101), .QN(east_pri_data_101));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_102 (.CLK(clk), .D(east_d_pri_data_102), .QN(east_pri_data_102));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_103 (.CLK(clk), .D(east_d_pri_data_103), .QN(east_pri_data_103));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_104 (.CLK(clk), .D(east_d_pri_data_104), .QN(east_pri_data_104));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_105 (.CLK(clk), .D(east_d_pri_data_105), .QN(east_pri_data_105));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_106 (.CLK(clk), .D(east_d_pri_data_106), .QN(east_pri_data_106));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_107 (.CLK(clk), .D(east_d_pri_data_107), .QN(east_pri_data_107));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_108 (.CLK(clk), .D(east_d_pri_data_108), .QN(east_pri_data_108));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_109 (.CLK(clk), .D(east_d_pri_data_109), .QN(east_pri_data_109));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_110 (.CLK(clk), .D(east_d_pri_data_110), .QN(east_pri_data_110));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_111 (.CLK(clk), .D(east_d_pri_data_111), .QN(east_pri_data_111));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_112 (.CLK(clk), .D(east_d_pri_data_112), .QN(east_pri_data_112));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_113 (.CLK(clk), .D(east_d_pri_data_113), .QN(east_pri_data_113));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_114 (.CLK(clk), .D(east_d_pri_data_114), .QN(east_pri_data_114));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_115 (.CLK(clk), .D(east_d_pri_data_115), .QN(east_pri_data_115));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_116 (.CLK(clk), .D(east_d_pri_data_116), .QN(east_pri_data_116));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_117 (.CLK(clk), .D(east_d_pri_data_117), .QN(east_pri_data_117));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_118 (.CLK(clk), .D(east_d_pri_data_118), .QN(east_pri_data_118));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_119 (.CLK(clk), .D(east_d_pri_data_119), .QN(east_pri_data_119));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_120 (.CLK(clk), .D(east_d_pri_data_120), .QN(east_pri_data_120));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_121 (.CLK(clk), .D(east_d_pri_data_121), .QN(east_pri_data_121));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_122 (.CLK(clk), .D(east_d_pri_data_122), .QN(east_pri_data_122));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_123 (.CLK(clk), .D(east_d_pri_data_123), .QN(east_pri_data_123));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_124 (.CLK(clk), .D(east_d_pri_data_124), .QN(east_pri_data_124));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_125 (.CLK(clk), .D(east_d_pri_data_125), .QN(east_pri_data_125));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_126 (.CLK(clk), .D(east_d_pri_data_126), .QN(east_pri_data_126));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_127 (.CLK(clk), .D(east_d_pri_data_127), .QN(east_pri_data_127));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_128 (.CLK(clk), .D(east_d_pri_data_128), .QN(east_pri_data_128));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_129 (.CLK(clk), .D(east_d_pri_data_129), .QN(east_pri_data_129));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_130 (.CLK(clk), .D(east_d_pri_data_130), .QN(east_pri_data_130));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_131 (.CLK(clk), .D(east_d_pri_data_131), .QN(east_pri_data_131));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_132 (.CLK(clk), .D(east_d_pri_data_132), .QN(east_pri_data_132));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_133 (.CLK(clk), .D(east_d_pri_data_133), .QN(east_pri_data_133));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_134 (.CLK(clk), .D(east_d_pri_data_134), .QN(east_pri_data_134));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_135 (.CLK(clk), .D(east_d_pri_data_135), .QN(east_pri_data_135));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_136 (.CLK(clk), .D(east_d_pri_data_136), .QN(east_pri_data_136));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_137 (.CLK(clk), .D(east_d_pri_data_137), .QN(east_pri_data_137));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_138 (.CLK(clk), .D(east_d_pri_data_138), .QN(east_pri_data_138));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_139 (.CLK(clk), .D(east_d_pri_data_139), .QN(east_pri_data_139));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_140 (.CLK(clk), .D(east_d_pri_data_140), .QN(east_pri_data_140));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_141 (.CLK(clk), .D(east_d_pri_data_141), .QN(east_pri_data_141));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_142 (.CLK(clk), .D(east_d_pri_data_142), .QN(east_pri_data_142));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_143 (.CLK(clk), .D(east_d_pri_data_143), .QN(east_pri_data_143));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_144 (.CLK(clk), .D(east_d_pri_data_144), .QN(east_pri_data_144));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_145 (.CLK(clk), .D(east_d_pri_data_145), .QN(east_pri_data_145));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_146 (.CLK(clk), .D(east_d_pri_data_146), .QN(east_pri_data_146));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_147 (.CLK(clk), .D(east_d_pri_data_147), .QN(east_pri_data_147));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_148 (.CLK(clk), .D(east_d_pri_data_148), .QN(east_pri_data_148));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_149 (.CLK(clk), .D(east_d_pri_data_149), .QN(east_pri_data_149));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_150 (.CLK(clk), .D(east_d_pri_data_150), .QN(east_pri_data_150));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_151 (.CLK(clk), .D(east_d_pri_data_151), .QN(east_pri_data_151));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_152 (.CLK(clk), .D(east_d_pri_data_152), .QN(east_pri_data_152));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_153 (.CLK(clk), .D(east_d_pri_data_153), .QN(east_pri_data_153));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_154 (.CLK(clk), .D(east_d_pri_data_154), .QN(east_pri_data_154));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_155 (.CLK(clk), .D(east_d_pri_data_155), .QN(east_pri_data_155));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_156 (.CLK(clk), .D(east_d_pri_data_156), .QN(east_pri_data_156));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_157 (.CLK(clk), .D(east_d_pri_data_157), .QN(east_pri_data_157));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_158 (.CLK(clk), .D(east_d_pri_data_158), .QN(east_pri_data_158));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_159 (.CLK(clk), .D(east_d_pri_data_159), .QN(east_pri_data_159));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_160 (.CLK(clk), .D(east_d_pri_data_160), .QN(east_pri_data_160));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_161 (.CLK(clk), .D(east_d_pri_data_161), .QN(east_pri_data_161));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_162 (.CLK(clk), .D(east_d_pri_data_162), .QN(east_pri_data_162));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_163 (.CLK(clk), .D(east_d_pri_data_163), .QN(east_pri_data_163));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_164 (.CLK(clk), .D(east_d_pri_data_164), .QN(east_pri_data_164));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_165 (.CLK(clk), .D(east_d_pri_data_165), .QN(east_pri_data_165));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_166 (.CLK(clk), .D(east_d_pri_data_166), .QN(east_pri_data_166));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_167 (.CLK(clk), .D(east_d_pri_data_167), .QN(east_pri_data_167));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_168 (.CLK(clk), .D(east_d_pri_data_168), .QN(east_pri_data_168));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_169 (.CLK(clk), .D(east_d_pri_data_169), .QN(east_pri_data_169));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_170 (.CLK(clk), .D(east_d_pri_data_170), .QN(east_pri_data_170));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_171 (.CLK(clk), .D(east_d_pri_data_171), .QN(east_pri_data_171));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_172 (.CLK(clk), .D(east_d_pri_data_172), .QN(east_pri_data_172));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_173 (.CLK(clk), .D(east_d_pri_data_173), .QN(east_pri_data_173));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_174 (.CLK(clk), .D(east_d_pri_data_174), .QN(east_pri_data_174));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_175 (.CLK(clk), .D(east_d_pri_data_175), .QN(east_pri_data_175));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_176 (.CLK(clk), .D(east_d_pri_data_176), .QN(east_pri_data_176));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_177 (.CLK(clk), .D(east_d_pri_data_177), .QN(east_pri_data_177));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_178 (.CLK(clk), .D(east_d_pri_data_178), .QN(east_pri_data_178));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_179 (.CLK(clk), .D(east_d_pri_data_179), .QN(east_pri_data_179));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_180 (.CLK(clk), .D(east_d_pri_data_180), .QN(east_pri_data_180));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_181 (.CLK(clk), .D(east_d_pri_data_181), .QN(east_pri_data_181));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_182 (.CLK(clk), .D(east_d_pri_data_182), .QN(east_pri_data_182));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_183 (.CLK(clk), .D(east_d_pri_data_183), .QN(east_pri_data_183));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_184 (.CLK(clk), .D(east_d_pri_data_184), .QN(east_pri_data_184));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_185 (.CLK(clk), .D(east_d_pri_data_185), .QN(east_pri_data_185));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_186 (.CLK(clk), .D(east_d_pri_data_186), .QN(east_pri_data_186));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_187 (.CLK(clk), .D(east_d_pri_data_187), .QN(east_pri_data_187));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_188 (.CLK(clk), .D(east_d_pri_data_188), .QN(east_pri_data_188));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_189 (.CLK(clk), .D(east_d_pri_data_189), .QN(east_pri_data_189));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_190 (.CLK(clk), .D(east_d_pri_data_190), .QN(east_pri_data_190));
  DFFHQNx1_ASAP7_75t_R east_in_pri_data_191 (.CLK(clk), .D(east_d_pri_data_191), .QN(east_pri_data_191));
  DFFHQNx1_ASAP7_75t_R east_in_pri_first (.CLK(clk), .D(east_d_pri_first), .QN(east_pri_first));
  DFFHQNx1_ASAP7_75t_R east_in_pri_tag_0 (.CLK(clk), .D(east_d_pri_tag_0), .QN(east_pri_tag_0));
  DFFHQNx1_ASAP7_75t_R east_in_pri_tag_1 (.CLK(clk), .D(east_d_pri_tag_1), .QN(east_pri_tag_1));
  DFFHQNx1_ASAP7_75t_R east_in_pri_tag_2 (.CLK(clk), .D(east_d_pri_tag_2), .QN(east_pri_tag_2));
  DFFHQNx1_ASAP7_75t_R east_in_pri_tag_3 (.CLK(clk), .D(east_d_pri_tag_3), .QN(east_pri_tag_3));
  DFFHQNx1_ASAP7_75t_R east_in_pri_tag_4 (.CLK(clk), .D(east_d_pri_tag_4), .QN(east_pri_tag_4));
  DFFHQNx1_ASAP7_75t_R east_in_pri_tag_5 (.CLK(clk), .D(east_d_pri_tag_5), .QN(east_pri_tag_5));
  DFFHQNx1_ASAP7_75t_R east_in_pri_tag_6 (.CLK(clk), .D(east_d_pri_tag_6), .QN(east_pri_tag_6));
  DFFHQNx1_ASAP7_75t_R east_in_pri_tag_7 (.CLK(clk), .D(east_d_pri_tag_7), .QN(east_pri_tag_7));
  DFFHQNx1_ASAP7_75t_R east_out_pri_ready (.CLK(clk), .D(east_pri_ready), .QN(east_q_pri_ready));
  DFFHQNx1_ASAP7_75t_R east_out_llr_valid (.CLK(clk), .D(east_llr_valid), .QN(east_q_llr_valid));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_0 (.CLK(clk), .D(east_llr_data_0), .QN(east_q_llr_data_0));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_1 (.CLK(clk), .D(east_llr_data_1), .QN(east_q_llr_data_1));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_2 (.CLK(clk), .D(east_llr_data_2), .QN(east_q_llr_data_2));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_3 (.CLK(clk), .D(east_llr_data_3), .QN(east_q_llr_data_3));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_4 (.CLK(clk), .D(east_llr_data_4), .QN(east_q_llr_data_4));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_5 (.CLK(clk), .D(east_llr_data_5), .QN(east_q_llr_data_5));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_6 (.CLK(clk), .D(east_llr_data_6), .QN(east_q_llr_data_6));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_7 (.CLK(clk), .D(east_llr_data_7), .QN(east_q_llr_data_7));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_8 (.CLK(clk), .D(east_llr_data_8), .QN(east_q_llr_data_8));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_9 (.CLK(clk), .D(east_llr_data_9), .QN(east_q_llr_data_9));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_10 (.CLK(clk), .D(east_llr_data_10), .QN(east_q_llr_data_10));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_11 (.CLK(clk), .D(east_llr_data_11), .QN(east_q_llr_data_11));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_12 (.CLK(clk), .D(east_llr_data_12), .QN(east_q_llr_data_12));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_13 (.CLK(clk), .D(east_llr_data_13), .QN(east_q_llr_data_13));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_14 (.CLK(clk), .D(east_llr_data_14), .QN(east_q_llr_data_14));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_15 (.CLK(clk), .D(east_llr_data_15), .QN(east_q_llr_data_15));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_16 (.CLK(clk), .D(east_llr_data_16), .QN(east_q_llr_data_16));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_17 (.CLK(clk), .D(east_llr_data_17), .QN(east_q_llr_data_17));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_18 (.CLK(clk), .D(east_llr_data_18), .QN(east_q_llr_data_18));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_19 (.CLK(clk), .D(east_llr_data_19), .QN(east_q_llr_data_19));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_20 (.CLK(clk), .D(east_llr_data_20), .QN(east_q_llr_data_20));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_21 (.CLK(clk), .D(east_llr_data_21), .QN(east_q_llr_data_21));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_22 (.CLK(clk), .D(east_llr_data_22), .QN(east_q_llr_data_22));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_23 (.CLK(clk), .D(east_llr_data_23), .QN(east_q_llr_data_23));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_24 (.CLK(clk), .D(east_llr_data_24), .QN(east_q_llr_data_24));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_25 (.CLK(clk), .D(east_llr_data_25), .QN(east_q_llr_data_25));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_26 (.CLK(clk), .D(east_llr_data_26), .QN(east_q_llr_data_26));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_27 (.CLK(clk), .D(east_llr_data_27), .QN(east_q_llr_data_27));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_28 (.CLK(clk), .D(east_llr_data_28), .QN(east_q_llr_data_28));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_29 (.CLK(clk), .D(east_llr_data_29), .QN(east_q_llr_data_29));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_30 (.CLK(clk), .D(east_llr_data_30), .QN(east_q_llr_data_30));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_31 (.CLK(clk), .D(east_llr_data_31), .QN(east_q_llr_data_31));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_32 (.CLK(clk), .D(east_llr_data_32), .QN(east_q_llr_data_32));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_33 (.CLK(clk), .D(east_llr_data_33), .QN(east_q_llr_data_33));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_34 (.CLK(clk), .D(east_llr_data_34), .QN(east_q_llr_data_34));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_35 (.CLK(clk), .D(east_llr_data_35), .QN(east_q_llr_data_35));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_36 (.CLK(clk), .D(east_llr_data_36), .QN(east_q_llr_data_36));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_37 (.CLK(clk), .D(east_llr_data_37), .QN(east_q_llr_data_37));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_38 (.CLK(clk), .D(east_llr_data_38), .QN(east_q_llr_data_38));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_39 (.CLK(clk), .D(east_llr_data_39), .QN(east_q_llr_data_39));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_40 (.CLK(clk), .D(east_llr_data_40), .QN(east_q_llr_data_40));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_41 (.CLK(clk), .D(east_llr_data_41), .QN(east_q_llr_data_41));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_42 (.CLK(clk), .D(east_llr_data_42), .QN(east_q_llr_data_42));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_43 (.CLK(clk), .D(east_llr_data_43), .QN(east_q_llr_data_43));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_44 (.CLK(clk), .D(east_llr_data_44), .QN(east_q_llr_data_44));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_45 (.CLK(clk), .D(east_llr_data_45), .QN(east_q_llr_data_45));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_46 (.CLK(clk), .D(east_llr_data_46), .QN(east_q_llr_data_46));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_47 (.CLK(clk), .D(east_llr_data_47), .QN(east_q_llr_data_47));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_48 (.CLK(clk), .D(east_llr_data_48), .QN(east_q_llr_data_48));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_49 (.CLK(clk), .D(east_llr_data_49), .QN(east_q_llr_data_49));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_50 (.CLK(clk), .D(east_llr_data_50), .QN(east_q_llr_data_50));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_51 (.CLK(clk), .D(east_llr_data_51), .QN(east_q_llr_data_51));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_52 (.CLK(clk), .D(east_llr_data_52), .QN(east_q_llr_data_52));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_53 (.CLK(clk), .D(east_llr_data_53), .QN(east_q_llr_data_53));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_54 (.CLK(clk), .D(east_llr_data_54), .QN(east_q_llr_data_54));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_55 (.CLK(clk), .D(east_llr_data_55), .QN(east_q_llr_data_55));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_56 (.CLK(clk), .D(east_llr_data_56), .QN(east_q_llr_data_56));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_57 (.CLK(clk), .D(east_llr_data_57), .QN(east_q_llr_data_57));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_58 (.CLK(clk), .D(east_llr_data_58), .QN(east_q_llr_data_58));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_59 (.CLK(clk), .D(east_llr_data_59), .QN(east_q_llr_data_59));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_60 (.CLK(clk), .D(east_llr_data_60), .QN(east_q_llr_data_60));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_61 (.CLK(clk), .D(east_llr_data_61), .QN(east_q_llr_data_61));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_62 (.CLK(clk), .D(east_llr_data_62), .QN(east_q_llr_data_62));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_63 (.CLK(clk), .D(east_llr_data_63), .QN(east_q_llr_data_63));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_64 (.CLK(clk), .D(east_llr_data_64), .QN(east_q_llr_data_64));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_65 (.CLK(clk), .D(east_llr_data_65), .QN(east_q_llr_data_65));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_66 (.CLK(clk), .D(east_llr_data_66), .QN(east_q_llr_data_66));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_67 (.CLK(clk), .D(east_llr_data_67), .QN(east_q_llr_data_67));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_68 (.CLK(clk), .D(east_llr_data_68), .QN(east_q_llr_data_68));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_69 (.CLK(clk), .D(east_llr_data_69), .QN(east_q_llr_data_69));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_70 (.CLK(clk), .D(east_llr_data_70), .QN(east_q_llr_data_70));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_71 (.CLK(clk), .D(east_llr_data_71), .QN(east_q_llr_data_71));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_72 (.CLK(clk), .D(east_llr_data_72), .QN(east_q_llr_data_72));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_73 (.CLK(clk), .D(east_llr_data_73), .QN(east_q_llr_data_73));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_74 (.CLK(clk), .D(east_llr_data_74), .QN(east_q_llr_data_74));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_75 (.CLK(clk), .D(east_llr_data_75), .QN(east_q_llr_data_75));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_76 (.CLK(clk), .D(east_llr_data_76), .QN(east_q_llr_data_76));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_77 (.CLK(clk), .D(east_llr_data_77), .QN(east_q_llr_data_77));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_78 (.CLK(clk), .D(east_llr_data_78), .QN(east_q_llr_data_78));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_79 (.CLK(clk), .D(east_llr_data_79), .QN(east_q_llr_data_79));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_80 (.CLK(clk), .D(east_llr_data_80), .QN(east_q_llr_data_80));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_81 (.CLK(clk), .D(east_llr_data_81), .QN(east_q_llr_data_81));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_82 (.CLK(clk), .D(east_llr_data_82), .QN(east_q_llr_data_82));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_83 (.CLK(clk), .D(east_llr_data_83), .QN(east_q_llr_data_83));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_84 (.CLK(clk), .D(east_llr_data_84), .QN(east_q_llr_data_84));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_85 (.CLK(clk), .D(east_llr_data_85), .QN(east_q_llr_data_85));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_86 (.CLK(clk), .D(east_llr_data_86), .QN(east_q_llr_data_86));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_87 (.CLK(clk), .D(east_llr_data_87), .QN(east_q_llr_data_87));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_88 (.CLK(clk), .D(east_llr_data_88), .QN(east_q_llr_data_88));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_89 (.CLK(clk), .D(east_llr_data_89), .QN(east_q_llr_data_89));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_90 (.CLK(clk), .D(east_llr_data_90), .QN(east_q_llr_data_90));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_91 (.CLK(clk), .D(east_llr_data_91), .QN(east_q_llr_data_91));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_92 (.CLK(clk), .D(east_llr_data_92), .QN(east_q_llr_data_92));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_93 (.CLK(clk), .D(east_llr_data_93), .QN(east_q_llr_data_93));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_94 (.CLK(clk), .D(east_llr_data_94), .QN(east_q_llr_data_94));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_95 (.CLK(clk), .D(east_llr_data_95), .QN(east_q_llr_data_95));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_96 (.CLK(clk), .D(east_llr_data_96), .QN(east_q_llr_data_96));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_97 (.CLK(clk), .D(east_llr_data_97), .QN(east_q_llr_data_97));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_98 (.CLK(clk), .D(east_llr_data_98), .QN(east_q_llr_data_98));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_99 (.CLK(clk), .D(east_llr_data_99), .QN(east_q_llr_data_99));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_100 (.CLK(clk), .D(east_llr_data_100), .QN(east_q_llr_data_100));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_101 (.CLK(clk), .D(east_llr_data_101), .QN(east_q_llr_data_101));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_102 (.CLK(clk), .D(east_llr_data_102), .QN(east_q_llr_data_102));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_103 (.CLK(clk), .D(east_llr_data_103), .QN(east_q_llr_data_103));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_104 (.CLK(clk), .D(east_llr_data_104), .QN(east_q_llr_data_104));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_105 (.CLK(clk), .D(east_llr_data_105), .QN(east_q_llr_data_105));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_106 (.CLK(clk), .D(east_llr_data_106), .QN(east_q_llr_data_106));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_107 (.CLK(clk), .D(east_llr_data_107), .QN(east_q_llr_data_107));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_108 (.CLK(clk), .D(east_llr_data_108), .QN(east_q_llr_data_108));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_109 (.CLK(clk), .D(east_llr_data_109), .QN(east_q_llr_data_109));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_110 (.CLK(clk), .D(east_llr_data_110), .QN(east_q_llr_data_110));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_111 (.CLK(clk), .D(east_llr_data_111), .QN(east_q_llr_data_111));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_112 (.CLK(clk), .D(east_llr_data_112), .QN(east_q_llr_data_112));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_113 (.CLK(clk), .D(east_llr_data_113), .QN(east_q_llr_data_113));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_114 (.CLK(clk), .D(east_llr_data_114), .QN(east_q_llr_data_114));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_115 (.CLK(clk), .D(east_llr_data_115), .QN(east_q_llr_data_115));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_116 (.CLK(clk), .D(east_llr_data_116), .QN(east_q_llr_data_116));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_117 (.CLK(clk), .D(east_llr_data_117), .QN(east_q_llr_data_117));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_118 (.CLK(clk), .D(east_llr_data_118), .QN(east_q_llr_data_118));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_119 (.CLK(clk), .D(east_llr_data_119), .QN(east_q_llr_data_119));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_120 (.CLK(clk), .D(east_llr_data_120), .QN(east_q_llr_data_120));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_121 (.CLK(clk), .D(east_llr_data_121), .QN(east_q_llr_data_121));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_122 (.CLK(clk), .D(east_llr_data_122), .QN(east_q_llr_data_122));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_123 (.CLK(clk), .D(east_llr_data_123), .QN(east_q_llr_data_123));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_124 (.CLK(clk), .D(east_llr_data_124), .QN(east_q_llr_data_124));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_125 (.CLK(clk), .D(east_llr_data_125), .QN(east_q_llr_data_125));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_126 (.CLK(clk), .D(east_llr_data_126), .QN(east_q_llr_data_126));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_127 (.CLK(clk), .D(east_llr_data_127), .QN(east_q_llr_data_127));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_128 (.CLK(clk), .D(east_llr_data_128), .QN(east_q_llr_data_128));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_129 (.CLK(clk), .D(east_llr_data_129), .QN(east_q_llr_data_129));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_130 (.CLK(clk), .D(east_llr_data_130), .QN(east_q_llr_data_130));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_131 (.CLK(clk), .D(east_llr_data_131), .QN(east_q_llr_data_131));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_132 (.CLK(clk), .D(east_llr_data_132), .QN(east_q_llr_data_132));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_133 (.CLK(clk), .D(east_llr_data_133), .QN(east_q_llr_data_133));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_134 (.CLK(clk), .D(east_llr_data_134), .QN(east_q_llr_data_134));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_135 (.CLK(clk), .D(east_llr_data_135), .QN(east_q_llr_data_135));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_136 (.CLK(clk), .D(east_llr_data_136), .QN(east_q_llr_data_136));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_137 (.CLK(clk), .D(east_llr_data_137), .QN(east_q_llr_data_137));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_138 (.CLK(clk), .D(east_llr_data_138), .QN(east_q_llr_data_138));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_139 (.CLK(clk), .D(east_llr_data_139), .QN(east_q_llr_data_139));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_140 (.CLK(clk), .D(east_llr_data_140), .QN(east_q_llr_data_140));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_141 (.CLK(clk), .D(east_llr_data_141), .QN(east_q_llr_data_141));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_142 (.CLK(clk), .D(east_llr_data_142), .QN(east_q_llr_data_142));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_143 (.CLK(clk), .D(east_llr_data_143), .QN(east_q_llr_data_143));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_144 (.CLK(clk), .D(east_llr_data_144), .QN(east_q_llr_data_144));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_145 (.CLK(clk), .D(east_llr_data_145), .QN(east_q_llr_data_145));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_146 (.CLK(clk), .D(east_llr_data_146), .QN(east_q_llr_data_146));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_147 (.CLK(clk), .D(east_llr_data_147), .QN(east_q_llr_data_147));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_148 (.CLK(clk), .D(east_llr_data_148), .QN(east_q_llr_data_148));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_149 (.CLK(clk), .D(east_llr_data_149), .QN(east_q_llr_data_149));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_150 (.CLK(clk), .D(east_llr_data_150), .QN(east_q_llr_data_150));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_151 (.CLK(clk), .D(east_llr_data_151), .QN(east_q_llr_data_151));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_152 (.CLK(clk), .D(east_llr_data_152), .QN(east_q_llr_data_152));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_153 (.CLK(clk), .D(east_llr_data_153), .QN(east_q_llr_data_153));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_154 (.CLK(clk), .D(east_llr_data_154), .QN(east_q_llr_data_154));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_155 (.CLK(clk), .D(east_llr_data_155), .QN(east_q_llr_data_155));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_156 (.CLK(clk), .D(east_llr_data_156), .QN(east_q_llr_data_156));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_157 (.CLK(clk), .D(east_llr_data_157), .QN(east_q_llr_data_157));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_158 (.CLK(clk), .D(east_llr_data_158), .QN(east_q_llr_data_158));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_159 (.CLK(clk), .D(east_llr_data_159), .QN(east_q_llr_data_159));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_160 (.CLK(clk), .D(east_llr_data_160), .QN(east_q_llr_data_160));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_161 (.CLK(clk), .D(east_llr_data_161), .QN(east_q_llr_data_161));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_162 (.CLK(clk), .D(east_llr_data_162), .QN(east_q_llr_data_162));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_163 (.CLK(clk), .D(east_llr_data_163), .QN(east_q_llr_data_163));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_164 (.CLK(clk), .D(east_llr_data_164), .QN(east_q_llr_data_164));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_165 (.CLK(clk), .D(east_llr_data_165), .QN(east_q_llr_data_165));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_166 (.CLK(clk), .D(east_llr_data_166), .QN(east_q_llr_data_166));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_167 (.CLK(clk), .D(east_llr_data_167), .QN(east_q_llr_data_167));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_168 (.CLK(clk), .D(east_llr_data_168), .QN(east_q_llr_data_168));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_169 (.CLK(clk), .D(east_llr_data_169), .QN(east_q_llr_data_169));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_170 (.CLK(clk), .D(east_llr_data_170), .QN(east_q_llr_data_170));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_171 (.CLK(clk), .D(east_llr_data_171), .QN(east_q_llr_data_171));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_172 (.CLK(clk), .D(east_llr_data_172), .QN(east_q_llr_data_172));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_173 (.CLK(clk), .D(east_llr_data_173), .QN(east_q_llr_data_173));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_174 (.CLK(clk), .D(east_llr_data_174), .QN(east_q_llr_data_174));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_175 (.CLK(clk), .D(east_llr_data_175), .QN(east_q_llr_data_175));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_176 (.CLK(clk), .D(east_llr_data_176), .QN(east_q_llr_data_176));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_177 (.CLK(clk), .D(east_llr_data_177), .QN(east_q_llr_data_177));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_178 (.CLK(clk), .D(east_llr_data_178), .QN(east_q_llr_data_178));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_179 (.CLK(clk), .D(east_llr_data_179), .QN(east_q_llr_data_179));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_180 (.CLK(clk), .D(east_llr_data_180), .QN(east_q_llr_data_180));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_181 (.CLK(clk), .D(east_llr_data_181), .QN(east_q_llr_data_181));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_182 (.CLK(clk), .D(east_llr_data_182), .QN(east_q_llr_data_182));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_183 (.CLK(clk), .D(east_llr_data_183), .QN(east_q_llr_data_183));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_184 (.CLK(clk), .D(east_llr_data_184), .QN(east_q_llr_data_184));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_185 (.CLK(clk), .D(east_llr_data_185), .QN(east_q_llr_data_185));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_186 (.CLK(clk), .D(east_llr_data_186), .QN(east_q_llr_data_186));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_187 (.CLK(clk), .D(east_llr_data_187), .QN(east_q_llr_data_187));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_188 (.CLK(clk), .D(east_llr_data_188), .QN(east_q_llr_data_188));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_189 (.CLK(clk), .D(east_llr_data_189), .QN(east_q_llr_data_189));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_190 (.CLK(clk), .D(east_llr_data_190), .QN(east_q_llr_data_190));
  DFFHQNx1_ASAP7_75t_R east_out_llr_data_191 (.CLK(clk), .D(east_llr_data_191), .QN(east_q_llr_data_191));
  DFFHQNx1_ASAP7_75t_R east_out_llr_echo (.CLK(clk), .D(east_llr_echo), .QN(east_q_llr_echo));
  DFFHQNx1_ASAP7_75t_R east_out_llr_last (.CLK(clk), .D(east_llr_last), .QN(east_q_llr_last));
  DFFHQNx1_ASAP7_75t_R east_in_llr_ready (.CLK(clk), .D(east_d_llr_ready), .QN(east_llr_ready));
  DFFHQNx1_ASAP7_75t_R east_in_test_mode (.CLK(clk), .D(east_d_test_mode), .QN(east_test_mode));
  DFFHQNx1_ASAP7_75t_R east_in_scan_en (.CLK(clk), .D(east_d_scan_en), .QN(east_scan_en));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_0 (.CLK(clk), .D(east_d_scan_in_0), .QN(east_scan_in_0));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_1 (.CLK(clk), .D(east_d_scan_in_1), .QN(east_scan_in_1));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_2 (.CLK(clk), .D(east_d_scan_in_2), .QN(east_scan_in_2));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_3 (.CLK(clk), .D(east_d_scan_in_3), .QN(east_scan_in_3));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_4 (.CLK(clk), .D(east_d_scan_in_4), .QN(east_scan_in_4));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_5 (.CLK(clk), .D(east_d_scan_in_5), .QN(east_scan_in_5));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_6 (.CLK(clk), .D(east_d_scan_in_6), .QN(east_scan_in_6));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_7 (.CLK(clk), .D(east_d_scan_in_7), .QN(east_scan_in_7));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_8 (.CLK(clk), .D(east_d_scan_in_8), .QN(east_scan_in_8));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_9 (.CLK(clk), .D(east_d_scan_in_9), .QN(east_scan_in_9));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_10 (.CLK(clk), .D(east_d_scan_in_10), .QN(east_scan_in_10));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_11 (.CLK(clk), .D(east_d_scan_in_11), .QN(east_scan_in_11));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_12 (.CLK(clk), .D(east_d_scan_in_12), .QN(east_scan_in_12));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_13 (.CLK(clk), .D(east_d_scan_in_13), .QN(east_scan_in_13));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_14 (.CLK(clk), .D(east_d_scan_in_14), .QN(east_scan_in_14));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_15 (.CLK(clk), .D(east_d_scan_in_15), .QN(east_scan_in_15));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_16 (.CLK(clk), .D(east_d_scan_in_16), .QN(east_scan_in_16));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_17 (.CLK(clk), .D(east_d_scan_in_17), .QN(east_scan_in_17));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_18 (.CLK(clk), .D(east_d_scan_in_18), .QN(east_scan_in_18));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_19 (.CLK(clk), .D(east_d_scan_in_19), .QN(east_scan_in_19));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_20 (.CLK(clk), .D(east_d_scan_in_20), .QN(east_scan_in_20));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_21 (.CLK(clk), .D(east_d_scan_in_21), .QN(east_scan_in_21));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_22 (.CLK(clk), .D(east_d_scan_in_22), .QN(east_scan_in_22));
  DFFHQNx1_ASAP7_75t_R east_in_scan_in_23 (.CLK(clk), .D(east_d_scan_in_23), .QN(east_scan_in_23));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_0 (.CLK(clk), .D(east_scan_out_0), .QN(east_q_scan_out_0));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_1 (.CLK(clk), .D(east_scan_out_1), .QN(east_q_scan_out_1));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_2 (.CLK(clk), .D(east_scan_out_2), .QN(east_q_scan_out_2));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_3 (.CLK(clk), .D(east_scan_out_3), .QN(east_q_scan_out_3));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_4 (.CLK(clk), .D(east_scan_out_4), .QN(east_q_scan_out_4));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_5 (.CLK(clk), .D(east_scan_out_5), .QN(east_q_scan_out_5));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_6 (.CLK(clk), .D(east_scan_out_6), .QN(east_q_scan_out_6));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_7 (.CLK(clk), .D(east_scan_out_7), .QN(east_q_scan_out_7));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_8 (.CLK(clk), .D(east_scan_out_8), .QN(east_q_scan_out_8));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_9 (.CLK(clk), .D(east_scan_out_9), .QN(east_q_scan_out_9));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_10 (.CLK(clk), .D(east_scan_out_10), .QN(east_q_scan_out_10));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_11 (.CLK(clk), .D(east_scan_out_11), .QN(east_q_scan_out_11));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_12 (.CLK(clk), .D(east_scan_out_12), .QN(east_q_scan_out_12));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_13 (.CLK(clk), .D(east_scan_out_13), .QN(east_q_scan_out_13));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_14 (.CLK(clk), .D(east_scan_out_14), .QN(east_q_scan_out_14));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_15 (.CLK(clk), .D(east_scan_out_15), .QN(east_q_scan_out_15));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_16 (.CLK(clk), .D(east_scan_out_16), .QN(east_q_scan_out_16));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_17 (.CLK(clk), .D(east_scan_out_17), .QN(east_q_scan_out_17));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_18 (.CLK(clk), .D(east_scan_out_18), .QN(east_q_scan_out_18));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_19 (.CLK(clk), .D(east_scan_out_19), .QN(east_q_scan_out_19));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_20 (.CLK(clk), .D(east_scan_out_20), .QN(east_q_scan_out_20));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_21 (.CLK(clk), .D(east_scan_out_21), .QN(east_q_scan_out_21));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_22 (.CLK(clk), .D(east_scan_out_22), .QN(east_q_scan_out_22));
  DFFHQNx1_ASAP7_75t_R east_out_scan_out_23 (.CLK(clk), .D(east_scan_out_23), .QN(east_q_scan_out_23));
  DFFHQNx1_ASAP7_75t_R east_in_bist_mode (.CLK(clk), .D(east_d_bist_mode), .QN(east_bist_mode));
  DFFHQNx1_ASAP7_75t_R east_in_bist_start (.CLK(clk), .D(east_d_bist_start), .QN(east_bist_start));
  DFFHQNx1_ASAP7_75t_R east_out_bist_done (.CLK(clk), .D(east_bist_done), .QN(east_q_bist_done));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_0 (.CLK(clk), .D(east_bist_fail_0), .QN(east_q_bist_fail_0));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_1 (.CLK(clk), .D(east_bist_fail_1), .QN(east_q_bist_fail_1));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_2 (.CLK(clk), .D(east_bist_fail_2), .QN(east_q_bist_fail_2));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_3 (.CLK(clk), .D(east_bist_fail_3), .QN(east_q_bist_fail_3));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_4 (.CLK(clk), .D(east_bist_fail_4), .QN(east_q_bist_fail_4));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_5 (.CLK(clk), .D(east_bist_fail_5), .QN(east_q_bist_fail_5));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_6 (.CLK(clk), .D(east_bist_fail_6), .QN(east_q_bist_fail_6));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_7 (.CLK(clk), .D(east_bist_fail_7), .QN(east_q_bist_fail_7));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_8 (.CLK(clk), .D(east_bist_fail_8), .QN(east_q_bist_fail_8));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_9 (.CLK(clk), .D(east_bist_fail_9), .QN(east_q_bist_fail_9));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_10 (.CLK(clk), .D(east_bist_fail_10), .QN(east_q_bist_fail_10));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_11 (.CLK(clk), .D(east_bist_fail_11), .QN(east_q_bist_fail_11));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_12 (.CLK(clk), .D(east_bist_fail_12), .QN(east_q_bist_fail_12));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_13 (.CLK(clk), .D(east_bist_fail_13), .QN(east_q_bist_fail_13));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_14 (.CLK(clk), .D(east_bist_fail_14), .QN(east_q_bist_fail_14));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_15 (.CLK(clk), .D(east_bist_fail_15), .QN(east_q_bist_fail_15));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_16 (.CLK(clk), .D(east_bist_fail_16), .QN(east_q_bist_fail_16));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_17 (.CLK(clk), .D(east_bist_fail_17), .QN(east_q_bist_fail_17));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_18 (.CLK(clk), .D(east_bist_fail_18), .QN(east_q_bist_fail_18));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_19 (.CLK(clk), .D(east_bist_fail_19), .QN(east_q_bist_fail_19));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_20 (.CLK(clk), .D(east_bist_fail_20), .QN(east_q_bist_fail_20));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_21 (.CLK(clk), .D(east_bist_fail_21), .QN(east_q_bist_fail_21));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_22 (.CLK(clk), .D(east_bist_fail_22), .QN(east_q_bist_fail_22));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_23 (.CLK(clk), .D(east_bist_fail_23), .QN(east_q_bist_fail_23));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_24 (.CLK(clk), .D(east_bist_fail_24), .QN(east_q_bist_fail_24));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_25 (.CLK(clk), .D(east_bist_fail_25), .QN(east_q_bist_fail_25));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_26 (.CLK(clk), .D(east_bist_fail_26), .QN(east_q_bist_fail_26));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_27 (.CLK(clk), .D(east_bist_fail_27), .QN(east_q_bist_fail_27));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_28 (.CLK(clk), .D(east_bist_fail_28), .QN(east_q_bist_fail_28));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_29 (.CLK(clk), .D(east_bist_fail_29), .QN(east_q_bist_fail_29));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_30 (.CLK(clk), .D(east_bist_fail_30), .QN(east_q_bist_fail_30));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_31 (.CLK(clk), .D(east_bist_fail_31), .QN(east_q_bist_fail_31));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_32 (.CLK(clk), .D(east_bist_fail_32), .QN(east_q_bist_fail_32));
  DFFHQNx1_ASAP7_75t_R east_out_bist_fail_33 (.CLK(clk), .D(east_bist_fail_33), .QN(east_q_bist_fail_33));
  tallapoosa_sd east (
    .clk(clk),
    .rst_n(east_rst_n),
    .qr_valid(east_qr_valid),
    .qr_data({east_qr_data_127, east_qr_data_126, east_qr_data_125, east_qr_data_124, east_qr_data_123, east_qr_data_122, east_qr_data_121, east_qr_data_120, east_qr_data_119, east_qr_data_118, east_qr_data_117, east_qr_data_116, east_qr_data_115, east_qr_data_114, east_qr_data_113, east_qr_data_112, east_qr_data_111, east_qr_data_110, east_qr_data_109, east_qr_data_108, east_qr_data_107, east_qr_data_106, east_qr_data_105, east_qr_data_104, east_qr_data_103, east_qr_data_102, east_qr_data_101, east_qr_data_100, east_qr_data_99, east_qr_data_98, east_qr_data_97, east_qr_data_96, east_qr_data_95, east_qr_data_94, east_qr_data_93, east_qr_data_92, east_qr_data_91, east_qr_data_90, east_qr_data_89, east_qr_data_88, east_qr_data_87, east_qr_data_86, east_qr_data_85, east_qr_data_84, east_qr_data_83, east_qr_data_82, east_qr_data_81, east_qr_data_80, east_qr_data_79, east_qr_data_78, east_qr_data_77, east_qr_data_76, east_qr_data_75, east_qr_data_74, east_qr_data_73, east_qr_data_72, east_qr_data_71, east_qr_data_70, east_qr_data_69, east_qr_data_68, east_qr_data_67, east_qr_data_66, east_qr_data_65, east_qr_data_64, east_qr_data_63, east_qr_data_62, east_qr_data_61, east_qr_data_60, east_qr_data_59, east_qr_data_58, east_qr_data_57, east_qr_data_56, east_qr_data_55, east_qr_data_54, east_qr_data_53, east_qr_data_52, east_qr_data_51, east_qr_data_50, east_qr_data_49, east_qr_data_48, east_qr_data_47, east_qr_data_46, east_qr_data_45, east_qr_data_44, east_qr_data_43, east_qr_data_42, east_qr_data_41, east_qr_data_40, east_qr_data_39, east_qr_data_38, east_qr_data_37, east_qr_data_36, east_qr_data_35, east_qr_data_34, east_qr_data_33, east_qr_data_32, east_qr_data_31, east_qr_data_30, east_qr_data_29, east_qr_data_28, east_qr_data_27, east_qr_data_26, east_qr_data_25, east_qr_data_24, east_qr_data_23, east_qr_data_22, east_qr_data_21, east_qr_data_20, east_qr_data_19, east_qr_data_18, east_qr_data_17, east_qr_data_16, east_qr_data_15, east_qr_data_14, east_qr_data_13, east_qr_data_12, east_qr_data_11, east_qr_data_10, east_qr_data_9, east_qr_data_8, east_qr_data_7, east_qr_data_6, east_qr_data_5, east_qr_data_4, east_qr_data_3, east_qr_data_2, east_qr_data_1, east_qr_data_0}),
    .qr_ready(east_qr_ready),
    .pri_valid(east_pri_valid),
    .pri_data({east_pri_data_191, east_pri_data_190, east_pri_data_189, east_pri_data_188, east_pri_data_187, east_pri_data_186, east_pri_data_185, east_pri_data_184, east_pri_data_183, east_pri_data_182, east_pri_data_181, east_pri_data_180, east_pri_data_179, east_pri_data_178, east_pri_data_177, east_pri_data_176, east_pri_data_175, east_pri_data_174, east_pri_data_173, east_pri_data_172, east_pri_data_171, east_pri_data_170, east_pri_data_169, east_pri_data_168, east_pri_data_167, east_pri_data_166, east_pri_data_165, east_pri_data_164, east_pri_data_163, east_pri_data_162, east_pri_data_161, east_pri_data_160, east_pri_data_159, east_pri_data_158, east_pri_data_157, east_pri_data_156, east_pri_data_155, east_pri_data_154, east_pri_data_153, east_pri_data_152, east_pri_data_151, east_pri_data_150, east_pri_data_149, east_pri_data_148, east_pri_data_147, east_pri_data_146, east_pri_data_145, east_pri_data_144, east_pri_data_143, east_pri_data_142, east_pri_data_141, east_pri_data_140, east_pri_data_139, east_pri_data_138, east_pri_data_137, east_pri_data_136, east_pri_data_135, east_pri_data_134, east_pri_data_133, east_pri_data_132, east_pri_data_131, east_pri_data_130, east_pri_data_129, east_pri_data_128, east_pri_data_127, east_pri_data_126, east_pri_data_125, east_pri_data_124, east_pri_data_123, east_pri_data_122, east_pri_data_121, east_pri_data_120, east_pri_data_119, east_pri_data_118, east_pri_data_117, east_pri_data_116, east_pri_data_115, east_pri_data_114, east_pri_data_113, east_pri_data_112, east_pri_data_111, east_pri_data_110, east_pri_data_109, east_pri_data_108, east_pri_data_107, east_pri_data_106, east_pri_data_105, east_pri_data_104, east_pri_data_103, east_pri_data_102, east_pri_data_101, east_pri_data_100, east_pri_data_99, east_pri_data_98, east_pri_data_97, east_pri_data_96, east_pri_data_95, east_pri_data_94, east_pri_data_93, east_pri_data_92, east_pri_data_91, east_pri_data_90, east_pri_data_89, east_pri_data_88, east_pri_data_87, east_pri_data_86, east_pri_data_85, east_pri_data_84, east_pri_data_83, east_pri_data_82, east_pri_data_81, east_pri_data_80, east_pri_data_79, east_pri_data_78, east_pri_data_77, east_pri_data_76, east_pri_data_75, east_pri_data_74, east_pri_data_73, east_pri_data_72, east_pri_data_71, east_pri_data_70, east_pri_data_69, east_pri_data_68, east_pri_data_67, east_pri_data_66, east_pri_data_65, east_pri_data_64, east_pri_data_63, east_pri_data_62, east_pri_data_61, east_pri_data_60, east_pri_data_59, east_pri_data_58, east_pri_data_57, east_pri_data_56, east_pri_data_55, east_pri_data_54, east_pri_data_53, east_pri_data_52, east_pri_data_51, east_pri_data_50, east_pri_data_49, east_pri_data_48, east_pri_data_47, east_pri_data_46, east_pri_data_45, east_pri_data_44, east_pri_data_43, east_pri_data_42, east_pri_data_41, east_pri_data_40, east_pri_data_39, east_pri_data_38, east_pri_data_37, east_pri_data_36, east_pri_data_35, east_pri_data_34, east_pri_data_33, east_pri_data_32, east_pri_data_31, east_pri_data_30, east_pri_data_29, east_pri_data_28, east_pri_data_27, east_pri_data_26, east_pri_data_25, east_pri_data_24, east_pri_data_23, east_pri_data_22, east_pri_data_21, east_pri_data_20, east_pri_data_19, east_pri_data_18, east_pri_data_17, east_pri_data_16, east_pri_data_15, east_pri_data_14, east_pri_data_13, east_pri_data_12, east_pri_data_11, east_pri_data_10, east_pri_data_9, east_pri_data_8, east_pri_data_7, east_pri_data_6, east_pri_data_5, east_pri_data_4, east_pri_data_3, east_pri_data_2, east_pri_data_1, east_pri_data_0}),
    .pri_first(east_pri_first),
    .pri_tag({east_pri_tag_7, east_pri_tag_6, east_pri_tag_5, east_pri_tag_4, east_pri_tag_3, east_pri_tag_2, east_pri_tag_1, east_pri_tag_0}),
    .pri_ready(east_pri_ready),
    .llr_valid(east_llr_valid),
    .llr_data({east_llr_data_191, east_llr_data_190, east_llr_data_189, east_llr_data_188, east_llr_data_187, east_llr_data_186, east_llr_data_185, east_llr_data_184, east_llr_data_183, east_llr_data_182, east_llr_data_181, east_llr_data_180, east_llr_data_179, east_llr_data_178, east_llr_data_177, east_llr_data_176, east_llr_data_175, east_llr_data_174, east_llr_data_173, east_llr_data_172, east_llr_data_171, east_llr_data_170, east_llr_data_169, east_llr_data_168, east_llr_data_167, east_llr_data_166, east_llr_data_165, east_llr_data_164, east_llr_data_163, east_llr_data_162, east_llr_data_161, east_llr_data_160, east_llr_data_159, east_llr_data_158, east_llr_data_157, east_llr_data_156, east_llr_data_155, east_llr_data_154, east_llr_data_153, east_llr_data_152, east_llr_data_151, east_llr_data_150, east_llr_data_149, east_llr_data_148, east_llr_data_147, east_llr_data_146, east_llr_data_145, east_llr_data_144, east_llr_data_143, east_llr_data_142, east_llr_data_141, east_llr_data_140, east_llr_data_139, east_llr_data_138, east_llr_data_137, east_llr_data_136, east_llr_data_135, east_llr_data_134, east_llr_data_133, east_llr_data_132, east_llr_data_131, east_llr_data_130, east_llr_data_129, east_llr_data_128, east_llr_data_127, east_llr_data_126, east_llr_data_125, east_llr_data_124, east_llr_data_123, east_llr_data_122, east_llr_data_121, east_llr_data_120, east_llr_data_119, east_llr_data_118, east_llr_data_117, east_llr_data_116, east_llr_data_115, east_llr_data_114, east_llr_data_113, east_llr_data_112, east_llr_data_111, east_llr_data_110, east_llr_data_109, east_llr_data_108, east_llr_data_107, east_llr_data_106, east_llr_data_105, east_llr_data_104, east_llr_data_103, east_llr_data_102, east_llr_data_101, east_llr_data_100, east_llr_data_99, east_llr_data_98, east_llr_data_97, east_llr_data_96, east_llr_data_95, east_llr_data_94, east_llr_data_93, east_llr_data_92, east_llr_data_91, east_llr_data_90, east_llr_data_89, east_llr_data_88, east_llr_data_87, east_llr_data_86, east_llr_data_85, east_llr_data_84, east_llr_data_83, east_llr_data_82, east_llr_data_81, east_llr_data_80, east_llr_data_79, east_llr_data_78, east_llr_data_77, east_llr_data_76, east_llr_data_75, east_llr_data_74, east_llr_data_73, east_llr_data_72, east_llr_data_71, east_llr_data_70, east_llr_data_69, east_llr_data_68, east_llr_data_67, east_llr_data_66, east_llr_data_65, east_llr_data_64, east_llr_data_63, east_llr_data_62, east_llr_data_61, east_llr_data_60, east_llr_data_59, east_llr_data_58, east_llr_data_57, east_llr_data_56, east_llr_data_55, east_llr_data_54, east_llr_data_53, east_llr_data_52, east_llr_data_51, east_llr_data_50, east_llr_data_49, east_llr_data_48, east_llr_data_47, east_llr_data_46, east_llr_data_45, east_llr_data_44, east_llr_data_43, east_llr_data_42, east_llr_data_41, east_llr_data_40, east_llr_data_39, east_llr_data_38, east_llr_data_37, east_llr_data_36, east_llr_data_35, east_llr_data_34, east_llr_data_33, east_llr_data_32, east_llr_data_31, east_llr_data_30, east_llr_data_29, east_llr_data_28, east_llr_data_27, east_llr_data_26, east_llr_data_25, east_llr_data_24, east_llr_data_23, east_llr_data_22, east_llr_data_21, east_llr_data_20, east_llr_data_19, east_llr_data_18, east_llr_data_17, east_llr_data_16, east_llr_data_15, east_llr_data_14, east_llr_data_13, east_llr_data_12, east_llr_data_11, east_llr_data_10, east_llr_data_9, east_llr_data_8, east_llr_data_7, east_llr_data_6, east_llr_data_5, east_llr_data_4, east_llr_data_3, east_llr_data_2, east_llr_data_1, east_llr_data_0}),
    .llr_echo(east_llr_echo),
    .llr_last(east_llr_last),
    .llr_ready(east_llr_ready),
    .test_mode(east_test_mode),
    .scan_en(east_scan_en),
    .scan_in({east_scan_in_23, east_scan_in_22, east_scan_in_21, east_scan_in_20, east_scan_in_19, east_scan_in_18, east_scan_in_17, east_scan_in_16, east_scan_in_15, east_scan_in_14, east_scan_in_13, east_scan_in_12, east_scan_in_11, east_scan_in_10, east_scan_in_9, east_scan_in_8, east_scan_in_7, east_scan_in_6, east_scan_in_5, east_scan_in_4, east_scan_in_3, east_scan_in_2, east_scan_in_1, east_scan_in_0}),
    .scan_out({east_scan_out_23, east_scan_out_22, east_scan_out_21, east_scan_out_20, east_scan_out_19, east_scan_out_18, east_scan_out_17, east_scan_out_16, east_scan_out_15, east_scan_out_14, east_scan_out_13, east_scan_out_12, east_scan_out_11, east_scan_out_10, east_scan_out_9, east_scan_out_8, east_scan_out_7, east_scan_out_6, east_scan_out_5, east_scan_out_4, east_scan_out_3, east_scan_out_2, east_scan_out_1, east_scan_out_0}),
    .bist_mode(east_bist_mode),
    .bist_start(east_bist_start),
    .bist_done(east_bist_done),
    .bist_fail({east_bist_fail_33, east_bist_fail_32, east_bist_fail_31, east_bist_fail_30, east_bist_fail_29, east_bist_fail_28, east_bist_fail_27, east_bist_fail_26, east_bist_fail_25, east_bist_fail_24, east_bist_fail_23, east_bist_fail_22, east_bist_fail_21, east_bist_fail_20, east_bist_fail_19, east_bist_fail_18, east_bist_fail_17, east_bist_fail_16, east_bist_fail_15, east_bist_fail_14, east_bist_fail_13, east_bist_fail_12, east_bist_fail_11, east_bist_fail_10, east_bist_fail_9, east_bist_fail_8, east_bist_fail_7, east_bist_fail_6, east_bist_fail_5, east_bist_fail_4, east_bist_fail_3, east_bist_fail_2, east_bist_fail_1, east_bist_fail_0})
  );
endmodule
