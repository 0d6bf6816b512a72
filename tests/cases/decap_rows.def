VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2125920 850000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 238140 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 241920 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 245700 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 10080 249480 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 10080 253260 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 10080 257040 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 10080 260820 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 264600 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 10080 268380 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 10080 272160 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 10080 275940 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 10080 279720 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 10080 283500 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 10080 287280 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 10080 291060 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 10080 294840 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 10080 298620 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 10080 302400 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 10080 306180 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 10080 309960 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 10080 313740 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 10080 317520 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 10080 321300 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 10080 325080 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 10080 328860 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 10080 332640 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 10080 336420 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 10080 340200 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 10080 343980 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 10080 347760 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 10080 351540 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 10080 355320 FS DO 4387 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 10080 359100 N DO 4387 BY 1 STEP 480 0 ;
ROW ROW_93_spine CoreSite 796800 362880 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_94_spine CoreSite 796800 366660 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_95_spine CoreSite 796800 370440 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_96_spine CoreSite 796800 374220 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_97_spine CoreSite 796800 378000 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_98_spine CoreSite 796800 381780 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_99_spine CoreSite 796800 385560 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_100_spine CoreSite 796800 389340 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_101_spine CoreSite 796800 393120 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_102_spine CoreSite 796800 396900 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_103_spine CoreSite 796800 400680 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_104_spine CoreSite 796800 404460 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_105_spine CoreSite 796800 408240 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_106_spine CoreSite 796800 412020 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_107_spine CoreSite 796800 415800 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_108_spine CoreSite 796800 419580 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_109_spine CoreSite 796800 423360 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_110_spine CoreSite 796800 427140 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_111_spine CoreSite 796800 430920 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_112_spine CoreSite 796800 434700 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_113_spine CoreSite 796800 438480 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_114_spine CoreSite 796800 442260 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_115_spine CoreSite 796800 446040 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_116_spine CoreSite 796800 449820 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_117_spine CoreSite 796800 453600 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_118_spine CoreSite 796800 457380 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_119_spine CoreSite 796800 461160 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_120_spine CoreSite 796800 464940 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_121_spine CoreSite 796800 468720 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_122_spine CoreSite 796800 472500 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_123_spine CoreSite 796800 476280 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_124_spine CoreSite 796800 480060 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_125_spine CoreSite 796800 483840 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_126_spine CoreSite 796800 487620 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_127_spine CoreSite 796800 491400 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_128_spine CoreSite 796800 495180 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_129_spine CoreSite 796800 498960 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_130_spine CoreSite 796800 502740 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_131_spine CoreSite 796800 506520 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_132_spine CoreSite 796800 510300 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_133_spine CoreSite 796800 514080 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_134_spine CoreSite 796800 517860 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_135_spine CoreSite 796800 521640 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_136_spine CoreSite 796800 525420 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_137_spine CoreSite 796800 529200 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_138_spine CoreSite 796800 532980 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_139_spine CoreSite 796800 536760 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_140_spine CoreSite 796800 540540 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_141_spine CoreSite 796800 544320 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_142_spine CoreSite 796800 548100 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_143_spine CoreSite 796800 551880 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_144_spine CoreSite 796800 555660 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_145_spine CoreSite 796800 559440 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_146_spine CoreSite 796800 563220 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_147_spine CoreSite 796800 567000 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_148_spine CoreSite 796800 570780 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_149_spine CoreSite 796800 574560 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_150_spine CoreSite 796800 578340 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_151_spine CoreSite 796800 582120 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_152_spine CoreSite 796800 585900 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_153_spine CoreSite 796800 589680 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_154_spine CoreSite 796800 593460 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_155_spine CoreSite 796800 597240 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_156_spine CoreSite 796800 601020 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_157_spine CoreSite 796800 604800 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_158_spine CoreSite 796800 608580 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_159_spine CoreSite 796800 612360 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_160_spine CoreSite 796800 616140 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_161_spine CoreSite 796800 619920 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_162_spine CoreSite 796800 623700 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_163_spine CoreSite 796800 627480 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_164_spine CoreSite 796800 631260 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_165_spine CoreSite 796800 635040 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_166_spine CoreSite 796800 638820 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_167_spine CoreSite 796800 642600 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_168_spine CoreSite 796800 646380 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_169_spine CoreSite 796800 650160 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_170_spine CoreSite 796800 653940 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_171_spine CoreSite 796800 657720 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_172_spine CoreSite 796800 661500 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_173_spine CoreSite 796800 665280 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_174_spine CoreSite 796800 669060 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_175_spine CoreSite 796800 672840 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_176_spine CoreSite 796800 676620 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_177_spine CoreSite 796800 680400 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_178_spine CoreSite 796800 684180 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_179_spine CoreSite 796800 687960 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_180_spine CoreSite 796800 691740 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_181_spine CoreSite 796800 695520 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_182_spine CoreSite 796800 699300 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_183_spine CoreSite 796800 703080 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_184_spine CoreSite 796800 706860 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_185_spine CoreSite 796800 710640 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_186_spine CoreSite 796800 714420 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_187_spine CoreSite 796800 718200 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_188_spine CoreSite 796800 721980 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_189_spine CoreSite 796800 725760 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_190_spine CoreSite 796800 729540 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_191_spine CoreSite 796800 733320 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_192_spine CoreSite 796800 737100 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_193_spine CoreSite 796800 740880 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_194_spine CoreSite 796800 744660 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_195_spine CoreSite 796800 748440 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_196_spine CoreSite 796800 752220 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_197_spine CoreSite 796800 756000 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_198_spine CoreSite 796800 759780 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_199_spine CoreSite 796800 763560 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_200_spine CoreSite 796800 767340 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_201_spine CoreSite 796800 771120 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_202_spine CoreSite 796800 774900 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_203_spine CoreSite 796800 778680 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_204_spine CoreSite 796800 782460 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_205_spine CoreSite 796800 786240 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_206_spine CoreSite 796800 790020 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_207_spine CoreSite 796800 793800 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_208_spine CoreSite 796800 797580 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_209_spine CoreSite 796800 801360 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_210_spine CoreSite 796800 805140 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_211_spine CoreSite 796800 808920 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_212_spine CoreSite 796800 812700 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_213_spine CoreSite 796800 816480 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_214_spine CoreSite 796800 820260 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_215_spine CoreSite 796800 824040 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_216_spine CoreSite 796800 827820 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_217_spine CoreSite 796800 831600 FS DO 1108 BY 1 STEP 480 0 ;
ROW ROW_218_spine CoreSite 796800 835380 N DO 1108 BY 1 STEP 480 0 ;
ROW ROW_144_west CoreSite 10080 555660 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_144_east CoreSite 1331040 555660 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_145_west CoreSite 10080 559440 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_145_east CoreSite 1331040 559440 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_146_west CoreSite 10080 563220 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_146_east CoreSite 1331040 563220 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_147_west CoreSite 10080 567000 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_147_east CoreSite 1331040 567000 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_148_west CoreSite 10080 570780 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_148_east CoreSite 1331040 570780 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_149_west CoreSite 10080 574560 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_149_east CoreSite 1331040 574560 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_150_west CoreSite 10080 578340 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_150_east CoreSite 1331040 578340 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_151_west CoreSite 10080 582120 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_151_east CoreSite 1331040 582120 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_152_west CoreSite 10080 585900 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_152_east CoreSite 1331040 585900 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_153_west CoreSite 10080 589680 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_153_east CoreSite 1331040 589680 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_154_west CoreSite 10080 593460 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_154_east CoreSite 1331040 593460 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_155_west CoreSite 10080 597240 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_155_east CoreSite 1331040 597240 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_156_west CoreSite 10080 601020 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_156_east CoreSite 1331040 601020 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_157_west CoreSite 10080 604800 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_157_east CoreSite 1331040 604800 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_158_west CoreSite 10080 608580 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_158_east CoreSite 1331040 608580 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_159_west CoreSite 10080 612360 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_159_east CoreSite 1331040 612360 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_160_west CoreSite 10080 616140 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_160_east CoreSite 1331040 616140 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_161_west CoreSite 10080 619920 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_161_east CoreSite 1331040 619920 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_162_west CoreSite 10080 623700 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_162_east CoreSite 1331040 623700 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_163_west CoreSite 10080 627480 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_163_east CoreSite 1331040 627480 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_164_west CoreSite 10080 631260 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_164_east CoreSite 1331040 631260 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_165_west CoreSite 10080 635040 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_165_east CoreSite 1331040 635040 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_166_west CoreSite 10080 638820 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_166_east CoreSite 1331040 638820 N DO 1634 BY 1 STEP 480 0 ;
ROW ROW_167_west CoreSite 10080 642600 FS DO 1634 BY 1 STEP 480 0 ;
ROW ROW_167_east CoreSite 1331040 642600 FS DO 1634 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
- bank_b0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 362880 ) N ;
- bank_a0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 646380 ) N ;
- bank_b2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1331040 362880 ) N ;
- bank_a2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1331040 646380 ) N ;
- inv_a sg13g2_inv_1 + PLACED ( 58080 11340 ) N ;
- inv_b sg13g2_inv_1 + PLACED ( 60480 11340 ) N ;
- decap_a sg13g2_decap_8 + PLACED ( 61920 11340 ) N ;
- fill_a sg13g2_fill_2 + PLACED ( 65280 11340 ) N ;
- inv_c sg13g2_inv_1 + PLACED ( 66240 11340 ) N ;
- inv_d sg13g2_inv_1 + PLACED ( 900000 389340 ) N ;
- decap_b sg13g2_decap_4 + PLACED ( 901440 389340 ) N ;
- fill_b sg13g2_fill_1 + PLACED ( 903360 389340 ) N ;
- inv_e sg13g2_inv_1 + PLACED ( 903840 389340 ) N ;
- inv_f sg13g2_inv_1 + PLACED ( 34080 578340 ) N ;
END COMPONENTS
END DESIGN
