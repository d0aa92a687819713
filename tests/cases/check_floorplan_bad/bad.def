VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN soissons_dla ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15360 18900 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 15360 22680 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 15360 26460 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 15360 30240 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 15360 34020 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 15360 37800 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 15360 41580 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 15360 45360 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 15360 49140 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 15360 52920 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 15360 56700 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 15360 60480 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 15360 64260 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 15360 68040 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 15360 71820 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 15360 75600 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 15360 79380 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 15360 83160 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 15360 86940 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 15360 90720 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 15360 94500 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 15360 98280 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 15360 102060 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 15360 105840 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 15360 109620 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 15360 113400 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 15360 117180 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 15360 120960 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 15360 124740 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 15360 128520 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 15360 132300 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 15360 136080 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 15360 139860 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 15360 143640 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 15360 147420 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 15360 151200 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 15360 154980 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 15360 158760 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 15360 162540 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 15360 166320 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 15360 170100 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 15360 173880 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 15360 177660 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 15360 181440 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 15360 185220 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 15360 189000 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 15360 192780 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 15360 196560 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 15360 200340 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 15360 204120 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 15360 207900 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 15360 211680 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 15360 215460 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 15360 219240 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 15360 223020 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 15360 226800 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 15360 230580 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 15360 234360 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 15360 238140 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 15360 241920 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 15360 245700 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 15360 249480 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 15360 253260 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 15360 257040 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 15360 260820 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 15360 264600 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 15360 268380 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 15360 272160 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 15360 275940 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 15360 279720 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 15360 283500 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 15360 287280 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 15360 291060 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 15360 294840 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 15360 298620 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 15360 302400 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 15360 306180 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 15360 309960 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 15360 313740 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 15360 317520 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 15360 321300 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 15360 325080 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 15360 328860 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 15360 332640 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 15360 336420 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 15360 340200 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 15360 343980 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 15360 347760 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 15360 351540 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 15360 355320 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 15360 359100 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 15360 362880 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 15360 366660 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 15360 370440 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 15360 374220 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 15360 378000 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 15360 381780 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 15360 385560 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 15360 389340 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 15360 393120 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 15360 396900 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 15360 400680 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 15360 404460 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 15360 408240 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 15360 412020 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 15360 415800 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 15360 419580 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 15360 423360 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 15360 427140 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 15360 430920 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 15360 434700 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 15360 438480 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 15360 442260 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 15360 446040 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 15360 449820 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 15360 453600 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 15360 457380 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 15360 461160 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 15360 464940 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 15360 468720 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 15360 472500 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 15360 476280 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 15360 480060 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 15360 483840 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 15360 487620 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 15360 491400 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 15360 495180 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 15360 498960 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 15360 502740 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 15360 506520 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 15360 510300 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 15360 514080 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 15360 517860 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 15360 521640 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 15360 525420 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 15360 529200 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 15360 532980 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 15360 536760 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 15360 540540 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 15360 544320 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 15360 548100 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 15360 551880 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 15360 555660 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 15360 559440 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 15360 563220 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 15360 567000 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 15360 570780 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 15360 574560 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 15360 578340 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 15360 582120 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 15360 585900 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 15360 589680 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 15360 593460 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 15360 597240 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 15360 601020 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 15360 604800 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 15360 608580 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 15360 612360 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 15360 616140 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 15360 619920 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 15360 623700 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 15360 627480 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 15360 631260 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 15360 635040 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 15360 638820 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 15360 642600 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 15360 646380 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 15360 650160 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 15360 653940 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 15360 657720 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 15360 661500 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 15360 665280 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 15360 669060 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 15360 672840 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 15360 676620 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 15360 680400 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 15360 684180 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 15360 687960 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 15360 691740 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 15360 695520 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 15360 699300 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 15360 703080 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 15360 706860 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 15360 710640 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 15360 714420 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 15360 718200 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 15360 721980 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 15360 725760 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 15360 729540 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 15360 733320 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 15360 737100 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 15360 740880 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 15360 744660 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 15360 748440 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 15360 752220 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 15360 756000 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 15360 759780 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 15360 763560 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 15360 767340 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 15360 771120 N DO 2020 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 15360 774900 FS DO 2020 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 15360 778680 N DO 2020 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_fb_h2e_tc0.u_lo RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100320 100800 ) N ;
- u_fb_h2e_tc0.u_hi RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100320 400680 ) N ;
- u_host_rx.valid_reg sg13g2_dfrbpq_1 + PLACED ( 300000 393120 ) N ;
- u_fb_h2e_tc0.dout_buf sg13g2_buf_1 + PLACED ( 900000 771120 ) N ;
- u_fb_h2e_tc0.capture_reg sg13g2_dfrbpq_1 + PLACED ( 950400 771120 ) N ;
END COMPONENTS
PINS 3 ;
- host_rx_valid + NET host_rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 0 100 ) + PLACED ( 1000000 400260 ) N ;
- emu_rx_valid + NET emu_rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal2 ( -2000 -1000 ) ( 0 1000 ) + PLACED ( 1000000 500000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal4 ( -100 0 ) ( 100 500 ) + PLACED ( 500160 0 ) N ;
END PINS
NETS 5 ;
- host_rx_valid ( PIN host_rx_valid ) ( u_host_rx.valid_reg D ) ;
- emu_rx_valid ( PIN emu_rx_valid ) ;
- core_clk ( PIN core_clk ) ( u_host_rx.valid_reg CLK ) ( u_fb_h2e_tc0.capture_reg CLK ) ;
- u_fb_h2e_tc0.dout ( u_fb_h2e_tc0.u_hi B_DOUT[0] ) ( u_fb_h2e_tc0.dout_buf A ) ;
- u_fb_h2e_tc0.dout_late ( u_fb_h2e_tc0.dout_buf X ) ( u_fb_h2e_tc0.capture_reg D ) ;
END NETS
END DESIGN
