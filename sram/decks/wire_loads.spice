* wire_loads.spice   Drawn wire capacitance of the SRAM macro's long nets
* Written by make_decks.py through loads.py from the macro's GDS view and
* the per-micron figures of sky130_fd_sc_hd.tlef. Do not edit.
* layer     ohm/sq   pF/um2        pF/um
* li1       12.200   3.6987e-05   4.0697e-05
* met1       0.125   2.5778e-05   4.0567e-05
* met2       0.125   1.6942e-05   3.7759e-05
* met3       0.047   1.2373e-05   4.0989e-05
* met4       0.047   8.4154e-06   3.6676e-05
Cwire0    dout0_0                                  0           5.790f  $ dout route
Cwire1    dout0_1                                  0           5.681f  $ dout route
Cwire2    dout0_2                                  0           5.673f  $ dout route
Cwire3    dout0_3                                  0           5.673f  $ dout route
Cwire4    dout0_4                                  0           5.618f  $ dout route
Cwire5    dout0_5                                  0           5.673f  $ dout route
Cwire6    dout0_6                                  0           5.673f  $ dout route
Cwire7    dout0_7                                  0           5.673f  $ dout route
Cwire8    dout1_0                                  0           4.983f  $ dout route
Cwire9    dout1_1                                  0           4.992f  $ dout route
Cwire10   dout1_2                                  0           4.983f  $ dout route
Cwire11   dout1_3                                  0           4.983f  $ dout route
Cwire12   dout1_4                                  0           4.934f  $ dout route
Cwire13   dout1_5                                  0           4.983f  $ dout route
Cwire14   dout1_6                                  0           4.983f  $ dout route
Cwire15   dout1_7                                  0           4.983f  $ dout route
Cwire16   xsram.p_en_bar0                          0          55.522f  $ precharge enable
Cwire17   xsram.p_en_bar1                          0          56.173f  $ precharge enable
Cwire18   xsram.s_en0                              0          31.016f  $ sense enable
Cwire19   xsram.s_en1                              0          33.604f  $ sense enable
Cwire20   xsram.w_en0                              0          31.930f  $ write enable
Cwire21   xsram.wl_en0                             0          43.417f  $ wordline enable
Cwire22   xsram.wl_en1                             0          43.453f  $ wordline enable
Cwire23   xsram.xbank0.bl_0_0                      0          27.821f  $ bitline
Cwire24   xsram.xbank0.bl_0_1                      0          27.821f  $ bitline
Cwire25   xsram.xbank0.bl_0_10                     0          27.821f  $ bitline
Cwire26   xsram.xbank0.bl_0_11                     0          27.821f  $ bitline
Cwire27   xsram.xbank0.bl_0_12                     0          27.821f  $ bitline
Cwire28   xsram.xbank0.bl_0_13                     0          27.821f  $ bitline
Cwire29   xsram.xbank0.bl_0_14                     0          27.821f  $ bitline
Cwire30   xsram.xbank0.bl_0_15                     0          27.821f  $ bitline
Cwire31   xsram.xbank0.bl_0_16                     0          27.821f  $ bitline
Cwire32   xsram.xbank0.bl_0_17                     0          27.821f  $ bitline
Cwire33   xsram.xbank0.bl_0_18                     0          27.821f  $ bitline
Cwire34   xsram.xbank0.bl_0_19                     0          27.821f  $ bitline
Cwire35   xsram.xbank0.bl_0_2                      0          27.821f  $ bitline
Cwire36   xsram.xbank0.bl_0_20                     0          27.821f  $ bitline
Cwire37   xsram.xbank0.bl_0_21                     0          27.821f  $ bitline
Cwire38   xsram.xbank0.bl_0_22                     0          27.821f  $ bitline
Cwire39   xsram.xbank0.bl_0_23                     0          27.821f  $ bitline
Cwire40   xsram.xbank0.bl_0_24                     0          27.821f  $ bitline
Cwire41   xsram.xbank0.bl_0_25                     0          27.821f  $ bitline
Cwire42   xsram.xbank0.bl_0_26                     0          27.821f  $ bitline
Cwire43   xsram.xbank0.bl_0_27                     0          27.821f  $ bitline
Cwire44   xsram.xbank0.bl_0_28                     0          27.821f  $ bitline
Cwire45   xsram.xbank0.bl_0_29                     0          27.821f  $ bitline
Cwire46   xsram.xbank0.bl_0_3                      0          27.821f  $ bitline
Cwire47   xsram.xbank0.bl_0_30                     0          27.821f  $ bitline
Cwire48   xsram.xbank0.bl_0_31                     0          27.821f  $ bitline
Cwire49   xsram.xbank0.bl_0_32                     0          27.821f  $ bitline
Cwire50   xsram.xbank0.bl_0_33                     0          27.821f  $ bitline
Cwire51   xsram.xbank0.bl_0_34                     0          27.821f  $ bitline
Cwire52   xsram.xbank0.bl_0_35                     0          27.821f  $ bitline
Cwire53   xsram.xbank0.bl_0_36                     0          27.821f  $ bitline
Cwire54   xsram.xbank0.bl_0_37                     0          27.821f  $ bitline
Cwire55   xsram.xbank0.bl_0_38                     0          27.821f  $ bitline
Cwire56   xsram.xbank0.bl_0_39                     0          27.821f  $ bitline
Cwire57   xsram.xbank0.bl_0_4                      0          27.821f  $ bitline
Cwire58   xsram.xbank0.bl_0_40                     0          27.821f  $ bitline
Cwire59   xsram.xbank0.bl_0_41                     0          27.821f  $ bitline
Cwire60   xsram.xbank0.bl_0_42                     0          27.821f  $ bitline
Cwire61   xsram.xbank0.bl_0_43                     0          27.821f  $ bitline
Cwire62   xsram.xbank0.bl_0_44                     0          27.821f  $ bitline
Cwire63   xsram.xbank0.bl_0_45                     0          27.821f  $ bitline
Cwire64   xsram.xbank0.bl_0_46                     0          27.821f  $ bitline
Cwire65   xsram.xbank0.bl_0_47                     0          27.821f  $ bitline
Cwire66   xsram.xbank0.bl_0_48                     0          27.821f  $ bitline
Cwire67   xsram.xbank0.bl_0_49                     0          27.821f  $ bitline
Cwire68   xsram.xbank0.bl_0_5                      0          27.821f  $ bitline
Cwire69   xsram.xbank0.bl_0_50                     0          27.821f  $ bitline
Cwire70   xsram.xbank0.bl_0_51                     0          27.821f  $ bitline
Cwire71   xsram.xbank0.bl_0_52                     0          27.821f  $ bitline
Cwire72   xsram.xbank0.bl_0_53                     0          27.821f  $ bitline
Cwire73   xsram.xbank0.bl_0_54                     0          27.821f  $ bitline
Cwire74   xsram.xbank0.bl_0_55                     0          27.821f  $ bitline
Cwire75   xsram.xbank0.bl_0_56                     0          27.821f  $ bitline
Cwire76   xsram.xbank0.bl_0_57                     0          27.821f  $ bitline
Cwire77   xsram.xbank0.bl_0_58                     0          27.821f  $ bitline
Cwire78   xsram.xbank0.bl_0_59                     0          27.821f  $ bitline
Cwire79   xsram.xbank0.bl_0_6                      0          27.821f  $ bitline
Cwire80   xsram.xbank0.bl_0_60                     0          27.821f  $ bitline
Cwire81   xsram.xbank0.bl_0_61                     0          27.821f  $ bitline
Cwire82   xsram.xbank0.bl_0_62                     0          27.821f  $ bitline
Cwire83   xsram.xbank0.bl_0_63                     0          27.821f  $ bitline
Cwire84   xsram.xbank0.bl_0_7                      0          27.821f  $ bitline
Cwire85   xsram.xbank0.bl_0_8                      0          27.821f  $ bitline
Cwire86   xsram.xbank0.bl_0_9                      0          27.821f  $ bitline
Cwire87   xsram.xbank0.bl_1_0                      0          44.755f  $ bitline
Cwire88   xsram.xbank0.bl_1_1                      0          44.755f  $ bitline
Cwire89   xsram.xbank0.bl_1_10                     0          44.755f  $ bitline
Cwire90   xsram.xbank0.bl_1_11                     0          44.755f  $ bitline
Cwire91   xsram.xbank0.bl_1_12                     0          44.755f  $ bitline
Cwire92   xsram.xbank0.bl_1_13                     0          44.755f  $ bitline
Cwire93   xsram.xbank0.bl_1_14                     0          44.755f  $ bitline
Cwire94   xsram.xbank0.bl_1_15                     0          44.755f  $ bitline
Cwire95   xsram.xbank0.bl_1_16                     0          44.755f  $ bitline
Cwire96   xsram.xbank0.bl_1_17                     0          44.755f  $ bitline
Cwire97   xsram.xbank0.bl_1_18                     0          44.755f  $ bitline
Cwire98   xsram.xbank0.bl_1_19                     0          44.755f  $ bitline
Cwire99   xsram.xbank0.bl_1_2                      0          44.755f  $ bitline
Cwire100  xsram.xbank0.bl_1_20                     0          44.755f  $ bitline
Cwire101  xsram.xbank0.bl_1_21                     0          44.755f  $ bitline
Cwire102  xsram.xbank0.bl_1_22                     0          44.755f  $ bitline
Cwire103  xsram.xbank0.bl_1_23                     0          44.755f  $ bitline
Cwire104  xsram.xbank0.bl_1_24                     0          44.755f  $ bitline
Cwire105  xsram.xbank0.bl_1_25                     0          44.755f  $ bitline
Cwire106  xsram.xbank0.bl_1_26                     0          44.755f  $ bitline
Cwire107  xsram.xbank0.bl_1_27                     0          44.755f  $ bitline
Cwire108  xsram.xbank0.bl_1_28                     0          44.755f  $ bitline
Cwire109  xsram.xbank0.bl_1_29                     0          44.755f  $ bitline
Cwire110  xsram.xbank0.bl_1_3                      0          44.755f  $ bitline
Cwire111  xsram.xbank0.bl_1_30                     0          44.755f  $ bitline
Cwire112  xsram.xbank0.bl_1_31                     0          44.755f  $ bitline
Cwire113  xsram.xbank0.bl_1_32                     0          44.755f  $ bitline
Cwire114  xsram.xbank0.bl_1_33                     0          44.755f  $ bitline
Cwire115  xsram.xbank0.bl_1_34                     0          44.755f  $ bitline
Cwire116  xsram.xbank0.bl_1_35                     0          44.755f  $ bitline
Cwire117  xsram.xbank0.bl_1_36                     0          44.755f  $ bitline
Cwire118  xsram.xbank0.bl_1_37                     0          44.755f  $ bitline
Cwire119  xsram.xbank0.bl_1_38                     0          44.755f  $ bitline
Cwire120  xsram.xbank0.bl_1_39                     0          44.755f  $ bitline
Cwire121  xsram.xbank0.bl_1_4                      0          44.755f  $ bitline
Cwire122  xsram.xbank0.bl_1_40                     0          44.755f  $ bitline
Cwire123  xsram.xbank0.bl_1_41                     0          44.755f  $ bitline
Cwire124  xsram.xbank0.bl_1_42                     0          44.755f  $ bitline
Cwire125  xsram.xbank0.bl_1_43                     0          44.755f  $ bitline
Cwire126  xsram.xbank0.bl_1_44                     0          44.755f  $ bitline
Cwire127  xsram.xbank0.bl_1_45                     0          44.755f  $ bitline
Cwire128  xsram.xbank0.bl_1_46                     0          44.755f  $ bitline
Cwire129  xsram.xbank0.bl_1_47                     0          44.755f  $ bitline
Cwire130  xsram.xbank0.bl_1_48                     0          44.755f  $ bitline
Cwire131  xsram.xbank0.bl_1_49                     0          44.755f  $ bitline
Cwire132  xsram.xbank0.bl_1_5                      0          44.755f  $ bitline
Cwire133  xsram.xbank0.bl_1_50                     0          44.755f  $ bitline
Cwire134  xsram.xbank0.bl_1_51                     0          44.755f  $ bitline
Cwire135  xsram.xbank0.bl_1_52                     0          44.755f  $ bitline
Cwire136  xsram.xbank0.bl_1_53                     0          44.755f  $ bitline
Cwire137  xsram.xbank0.bl_1_54                     0          44.755f  $ bitline
Cwire138  xsram.xbank0.bl_1_55                     0          44.755f  $ bitline
Cwire139  xsram.xbank0.bl_1_56                     0          44.755f  $ bitline
Cwire140  xsram.xbank0.bl_1_57                     0          44.755f  $ bitline
Cwire141  xsram.xbank0.bl_1_58                     0          44.755f  $ bitline
Cwire142  xsram.xbank0.bl_1_59                     0          44.755f  $ bitline
Cwire143  xsram.xbank0.bl_1_6                      0          44.755f  $ bitline
Cwire144  xsram.xbank0.bl_1_60                     0          44.755f  $ bitline
Cwire145  xsram.xbank0.bl_1_61                     0          44.755f  $ bitline
Cwire146  xsram.xbank0.bl_1_62                     0          44.755f  $ bitline
Cwire147  xsram.xbank0.bl_1_63                     0          44.755f  $ bitline
Cwire148  xsram.xbank0.bl_1_7                      0          44.755f  $ bitline
Cwire149  xsram.xbank0.bl_1_8                      0          44.755f  $ bitline
Cwire150  xsram.xbank0.bl_1_9                      0          44.755f  $ bitline
Cwire151  xsram.xbank0.br_0_0                      0          34.811f  $ bitline
Cwire152  xsram.xbank0.br_0_1                      0          34.811f  $ bitline
Cwire153  xsram.xbank0.br_0_10                     0          34.811f  $ bitline
Cwire154  xsram.xbank0.br_0_11                     0          34.811f  $ bitline
Cwire155  xsram.xbank0.br_0_12                     0          34.811f  $ bitline
Cwire156  xsram.xbank0.br_0_13                     0          34.811f  $ bitline
Cwire157  xsram.xbank0.br_0_14                     0          34.811f  $ bitline
Cwire158  xsram.xbank0.br_0_15                     0          34.811f  $ bitline
Cwire159  xsram.xbank0.br_0_16                     0          34.811f  $ bitline
Cwire160  xsram.xbank0.br_0_17                     0          34.811f  $ bitline
Cwire161  xsram.xbank0.br_0_18                     0          34.811f  $ bitline
Cwire162  xsram.xbank0.br_0_19                     0          34.811f  $ bitline
Cwire163  xsram.xbank0.br_0_2                      0          34.811f  $ bitline
Cwire164  xsram.xbank0.br_0_20                     0          34.811f  $ bitline
Cwire165  xsram.xbank0.br_0_21                     0          34.811f  $ bitline
Cwire166  xsram.xbank0.br_0_22                     0          34.811f  $ bitline
Cwire167  xsram.xbank0.br_0_23                     0          34.811f  $ bitline
Cwire168  xsram.xbank0.br_0_24                     0          34.811f  $ bitline
Cwire169  xsram.xbank0.br_0_25                     0          34.811f  $ bitline
Cwire170  xsram.xbank0.br_0_26                     0          34.811f  $ bitline
Cwire171  xsram.xbank0.br_0_27                     0          34.811f  $ bitline
Cwire172  xsram.xbank0.br_0_28                     0          34.811f  $ bitline
Cwire173  xsram.xbank0.br_0_29                     0          34.811f  $ bitline
Cwire174  xsram.xbank0.br_0_3                      0          34.811f  $ bitline
Cwire175  xsram.xbank0.br_0_30                     0          34.811f  $ bitline
Cwire176  xsram.xbank0.br_0_31                     0          34.811f  $ bitline
Cwire177  xsram.xbank0.br_0_32                     0          34.811f  $ bitline
Cwire178  xsram.xbank0.br_0_33                     0          34.811f  $ bitline
Cwire179  xsram.xbank0.br_0_34                     0          34.811f  $ bitline
Cwire180  xsram.xbank0.br_0_35                     0          34.811f  $ bitline
Cwire181  xsram.xbank0.br_0_36                     0          34.811f  $ bitline
Cwire182  xsram.xbank0.br_0_37                     0          34.811f  $ bitline
Cwire183  xsram.xbank0.br_0_38                     0          34.811f  $ bitline
Cwire184  xsram.xbank0.br_0_39                     0          34.811f  $ bitline
Cwire185  xsram.xbank0.br_0_4                      0          34.811f  $ bitline
Cwire186  xsram.xbank0.br_0_40                     0          34.811f  $ bitline
Cwire187  xsram.xbank0.br_0_41                     0          34.811f  $ bitline
Cwire188  xsram.xbank0.br_0_42                     0          34.811f  $ bitline
Cwire189  xsram.xbank0.br_0_43                     0          34.811f  $ bitline
Cwire190  xsram.xbank0.br_0_44                     0          34.811f  $ bitline
Cwire191  xsram.xbank0.br_0_45                     0          34.811f  $ bitline
Cwire192  xsram.xbank0.br_0_46                     0          34.811f  $ bitline
Cwire193  xsram.xbank0.br_0_47                     0          34.811f  $ bitline
Cwire194  xsram.xbank0.br_0_48                     0          34.811f  $ bitline
Cwire195  xsram.xbank0.br_0_49                     0          34.811f  $ bitline
Cwire196  xsram.xbank0.br_0_5                      0          34.811f  $ bitline
Cwire197  xsram.xbank0.br_0_50                     0          34.811f  $ bitline
Cwire198  xsram.xbank0.br_0_51                     0          34.811f  $ bitline
Cwire199  xsram.xbank0.br_0_52                     0          34.811f  $ bitline
Cwire200  xsram.xbank0.br_0_53                     0          34.811f  $ bitline
Cwire201  xsram.xbank0.br_0_54                     0          34.811f  $ bitline
Cwire202  xsram.xbank0.br_0_55                     0          34.811f  $ bitline
Cwire203  xsram.xbank0.br_0_56                     0          34.811f  $ bitline
Cwire204  xsram.xbank0.br_0_57                     0          34.811f  $ bitline
Cwire205  xsram.xbank0.br_0_58                     0          34.811f  $ bitline
Cwire206  xsram.xbank0.br_0_59                     0          34.811f  $ bitline
Cwire207  xsram.xbank0.br_0_6                      0          34.811f  $ bitline
Cwire208  xsram.xbank0.br_0_60                     0          34.811f  $ bitline
Cwire209  xsram.xbank0.br_0_61                     0          34.811f  $ bitline
Cwire210  xsram.xbank0.br_0_62                     0          34.811f  $ bitline
Cwire211  xsram.xbank0.br_0_63                     0          34.811f  $ bitline
Cwire212  xsram.xbank0.br_0_7                      0          34.811f  $ bitline
Cwire213  xsram.xbank0.br_0_8                      0          34.811f  $ bitline
Cwire214  xsram.xbank0.br_0_9                      0          34.811f  $ bitline
Cwire215  xsram.xbank0.br_1_0                      0          32.680f  $ bitline
Cwire216  xsram.xbank0.br_1_1                      0          32.680f  $ bitline
Cwire217  xsram.xbank0.br_1_10                     0          32.680f  $ bitline
Cwire218  xsram.xbank0.br_1_11                     0          32.680f  $ bitline
Cwire219  xsram.xbank0.br_1_12                     0          32.680f  $ bitline
Cwire220  xsram.xbank0.br_1_13                     0          32.680f  $ bitline
Cwire221  xsram.xbank0.br_1_14                     0          32.680f  $ bitline
Cwire222  xsram.xbank0.br_1_15                     0          32.680f  $ bitline
Cwire223  xsram.xbank0.br_1_16                     0          32.680f  $ bitline
Cwire224  xsram.xbank0.br_1_17                     0          32.680f  $ bitline
Cwire225  xsram.xbank0.br_1_18                     0          32.680f  $ bitline
Cwire226  xsram.xbank0.br_1_19                     0          32.680f  $ bitline
Cwire227  xsram.xbank0.br_1_2                      0          32.680f  $ bitline
Cwire228  xsram.xbank0.br_1_20                     0          32.680f  $ bitline
Cwire229  xsram.xbank0.br_1_21                     0          32.680f  $ bitline
Cwire230  xsram.xbank0.br_1_22                     0          32.680f  $ bitline
Cwire231  xsram.xbank0.br_1_23                     0          32.680f  $ bitline
Cwire232  xsram.xbank0.br_1_24                     0          32.680f  $ bitline
Cwire233  xsram.xbank0.br_1_25                     0          32.680f  $ bitline
Cwire234  xsram.xbank0.br_1_26                     0          32.680f  $ bitline
Cwire235  xsram.xbank0.br_1_27                     0          32.680f  $ bitline
Cwire236  xsram.xbank0.br_1_28                     0          32.680f  $ bitline
Cwire237  xsram.xbank0.br_1_29                     0          32.680f  $ bitline
Cwire238  xsram.xbank0.br_1_3                      0          32.680f  $ bitline
Cwire239  xsram.xbank0.br_1_30                     0          32.680f  $ bitline
Cwire240  xsram.xbank0.br_1_31                     0          32.680f  $ bitline
Cwire241  xsram.xbank0.br_1_32                     0          32.680f  $ bitline
Cwire242  xsram.xbank0.br_1_33                     0          32.680f  $ bitline
Cwire243  xsram.xbank0.br_1_34                     0          32.680f  $ bitline
Cwire244  xsram.xbank0.br_1_35                     0          32.680f  $ bitline
Cwire245  xsram.xbank0.br_1_36                     0          32.680f  $ bitline
Cwire246  xsram.xbank0.br_1_37                     0          32.680f  $ bitline
Cwire247  xsram.xbank0.br_1_38                     0          32.680f  $ bitline
Cwire248  xsram.xbank0.br_1_39                     0          32.680f  $ bitline
Cwire249  xsram.xbank0.br_1_4                      0          32.680f  $ bitline
Cwire250  xsram.xbank0.br_1_40                     0          32.680f  $ bitline
Cwire251  xsram.xbank0.br_1_41                     0          32.680f  $ bitline
Cwire252  xsram.xbank0.br_1_42                     0          32.680f  $ bitline
Cwire253  xsram.xbank0.br_1_43                     0          32.680f  $ bitline
Cwire254  xsram.xbank0.br_1_44                     0          32.680f  $ bitline
Cwire255  xsram.xbank0.br_1_45                     0          32.680f  $ bitline
Cwire256  xsram.xbank0.br_1_46                     0          32.680f  $ bitline
Cwire257  xsram.xbank0.br_1_47                     0          32.680f  $ bitline
Cwire258  xsram.xbank0.br_1_48                     0          32.680f  $ bitline
Cwire259  xsram.xbank0.br_1_49                     0          32.680f  $ bitline
Cwire260  xsram.xbank0.br_1_5                      0          32.680f  $ bitline
Cwire261  xsram.xbank0.br_1_50                     0          32.680f  $ bitline
Cwire262  xsram.xbank0.br_1_51                     0          32.680f  $ bitline
Cwire263  xsram.xbank0.br_1_52                     0          32.680f  $ bitline
Cwire264  xsram.xbank0.br_1_53                     0          32.680f  $ bitline
Cwire265  xsram.xbank0.br_1_54                     0          32.680f  $ bitline
Cwire266  xsram.xbank0.br_1_55                     0          32.680f  $ bitline
Cwire267  xsram.xbank0.br_1_56                     0          32.680f  $ bitline
Cwire268  xsram.xbank0.br_1_57                     0          32.680f  $ bitline
Cwire269  xsram.xbank0.br_1_58                     0          32.680f  $ bitline
Cwire270  xsram.xbank0.br_1_59                     0          32.680f  $ bitline
Cwire271  xsram.xbank0.br_1_6                      0          32.680f  $ bitline
Cwire272  xsram.xbank0.br_1_60                     0          32.680f  $ bitline
Cwire273  xsram.xbank0.br_1_61                     0          32.680f  $ bitline
Cwire274  xsram.xbank0.br_1_62                     0          32.680f  $ bitline
Cwire275  xsram.xbank0.br_1_63                     0          32.680f  $ bitline
Cwire276  xsram.xbank0.br_1_7                      0          32.680f  $ bitline
Cwire277  xsram.xbank0.br_1_8                      0          32.680f  $ bitline
Cwire278  xsram.xbank0.br_1_9                      0          32.680f  $ bitline
Cwire279  xsram.xbank0.wl_0_0                      0          27.614f  $ wordline
Cwire280  xsram.xbank0.wl_0_1                      0          27.614f  $ wordline
Cwire281  xsram.xbank0.wl_0_10                     0          27.614f  $ wordline
Cwire282  xsram.xbank0.wl_0_100                    0          27.614f  $ wordline
Cwire283  xsram.xbank0.wl_0_101                    0          27.614f  $ wordline
Cwire284  xsram.xbank0.wl_0_102                    0          27.614f  $ wordline
Cwire285  xsram.xbank0.wl_0_103                    0          27.614f  $ wordline
Cwire286  xsram.xbank0.wl_0_104                    0          27.614f  $ wordline
Cwire287  xsram.xbank0.wl_0_105                    0          27.614f  $ wordline
Cwire288  xsram.xbank0.wl_0_106                    0          27.614f  $ wordline
Cwire289  xsram.xbank0.wl_0_107                    0          27.614f  $ wordline
Cwire290  xsram.xbank0.wl_0_108                    0          27.614f  $ wordline
Cwire291  xsram.xbank0.wl_0_109                    0          27.614f  $ wordline
Cwire292  xsram.xbank0.wl_0_11                     0          27.614f  $ wordline
Cwire293  xsram.xbank0.wl_0_110                    0          27.614f  $ wordline
Cwire294  xsram.xbank0.wl_0_111                    0          27.614f  $ wordline
Cwire295  xsram.xbank0.wl_0_112                    0          27.614f  $ wordline
Cwire296  xsram.xbank0.wl_0_113                    0          27.614f  $ wordline
Cwire297  xsram.xbank0.wl_0_114                    0          27.614f  $ wordline
Cwire298  xsram.xbank0.wl_0_115                    0          27.614f  $ wordline
Cwire299  xsram.xbank0.wl_0_116                    0          27.614f  $ wordline
Cwire300  xsram.xbank0.wl_0_117                    0          27.614f  $ wordline
Cwire301  xsram.xbank0.wl_0_118                    0          27.614f  $ wordline
Cwire302  xsram.xbank0.wl_0_119                    0          27.614f  $ wordline
Cwire303  xsram.xbank0.wl_0_12                     0          27.614f  $ wordline
Cwire304  xsram.xbank0.wl_0_120                    0          27.614f  $ wordline
Cwire305  xsram.xbank0.wl_0_121                    0          27.614f  $ wordline
Cwire306  xsram.xbank0.wl_0_122                    0          27.614f  $ wordline
Cwire307  xsram.xbank0.wl_0_123                    0          27.614f  $ wordline
Cwire308  xsram.xbank0.wl_0_124                    0          27.614f  $ wordline
Cwire309  xsram.xbank0.wl_0_125                    0          27.614f  $ wordline
Cwire310  xsram.xbank0.wl_0_126                    0          27.614f  $ wordline
Cwire311  xsram.xbank0.wl_0_127                    0          27.614f  $ wordline
Cwire312  xsram.xbank0.wl_0_13                     0          27.614f  $ wordline
Cwire313  xsram.xbank0.wl_0_14                     0          27.614f  $ wordline
Cwire314  xsram.xbank0.wl_0_15                     0          27.614f  $ wordline
Cwire315  xsram.xbank0.wl_0_16                     0          27.614f  $ wordline
Cwire316  xsram.xbank0.wl_0_17                     0          27.614f  $ wordline
Cwire317  xsram.xbank0.wl_0_18                     0          27.614f  $ wordline
Cwire318  xsram.xbank0.wl_0_19                     0          27.614f  $ wordline
Cwire319  xsram.xbank0.wl_0_2                      0          27.614f  $ wordline
Cwire320  xsram.xbank0.wl_0_20                     0          27.614f  $ wordline
Cwire321  xsram.xbank0.wl_0_21                     0          27.614f  $ wordline
Cwire322  xsram.xbank0.wl_0_22                     0          27.614f  $ wordline
Cwire323  xsram.xbank0.wl_0_23                     0          27.614f  $ wordline
Cwire324  xsram.xbank0.wl_0_24                     0          27.614f  $ wordline
Cwire325  xsram.xbank0.wl_0_25                     0          27.614f  $ wordline
Cwire326  xsram.xbank0.wl_0_26                     0          27.614f  $ wordline
Cwire327  xsram.xbank0.wl_0_27                     0          27.614f  $ wordline
Cwire328  xsram.xbank0.wl_0_28                     0          27.614f  $ wordline
Cwire329  xsram.xbank0.wl_0_29                     0          27.614f  $ wordline
Cwire330  xsram.xbank0.wl_0_3                      0          27.614f  $ wordline
Cwire331  xsram.xbank0.wl_0_30                     0          27.614f  $ wordline
Cwire332  xsram.xbank0.wl_0_31                     0          27.614f  $ wordline
Cwire333  xsram.xbank0.wl_0_32                     0          27.614f  $ wordline
Cwire334  xsram.xbank0.wl_0_33                     0          27.614f  $ wordline
Cwire335  xsram.xbank0.wl_0_34                     0          27.614f  $ wordline
Cwire336  xsram.xbank0.wl_0_35                     0          27.614f  $ wordline
Cwire337  xsram.xbank0.wl_0_36                     0          27.614f  $ wordline
Cwire338  xsram.xbank0.wl_0_37                     0          27.614f  $ wordline
Cwire339  xsram.xbank0.wl_0_38                     0          27.614f  $ wordline
Cwire340  xsram.xbank0.wl_0_39                     0          27.614f  $ wordline
Cwire341  xsram.xbank0.wl_0_4                      0          27.614f  $ wordline
Cwire342  xsram.xbank0.wl_0_40                     0          27.614f  $ wordline
Cwire343  xsram.xbank0.wl_0_41                     0          27.614f  $ wordline
Cwire344  xsram.xbank0.wl_0_42                     0          27.614f  $ wordline
Cwire345  xsram.xbank0.wl_0_43                     0          27.614f  $ wordline
Cwire346  xsram.xbank0.wl_0_44                     0          27.614f  $ wordline
Cwire347  xsram.xbank0.wl_0_45                     0          27.614f  $ wordline
Cwire348  xsram.xbank0.wl_0_46                     0          27.614f  $ wordline
Cwire349  xsram.xbank0.wl_0_47                     0          27.614f  $ wordline
Cwire350  xsram.xbank0.wl_0_48                     0          27.614f  $ wordline
Cwire351  xsram.xbank0.wl_0_49                     0          27.614f  $ wordline
Cwire352  xsram.xbank0.wl_0_5                      0          27.614f  $ wordline
Cwire353  xsram.xbank0.wl_0_50                     0          27.614f  $ wordline
Cwire354  xsram.xbank0.wl_0_51                     0          27.614f  $ wordline
Cwire355  xsram.xbank0.wl_0_52                     0          27.614f  $ wordline
Cwire356  xsram.xbank0.wl_0_53                     0          27.614f  $ wordline
Cwire357  xsram.xbank0.wl_0_54                     0          27.614f  $ wordline
Cwire358  xsram.xbank0.wl_0_55                     0          27.614f  $ wordline
Cwire359  xsram.xbank0.wl_0_56                     0          27.614f  $ wordline
Cwire360  xsram.xbank0.wl_0_57                     0          27.614f  $ wordline
Cwire361  xsram.xbank0.wl_0_58                     0          27.614f  $ wordline
Cwire362  xsram.xbank0.wl_0_59                     0          27.614f  $ wordline
Cwire363  xsram.xbank0.wl_0_6                      0          27.614f  $ wordline
Cwire364  xsram.xbank0.wl_0_60                     0          27.614f  $ wordline
Cwire365  xsram.xbank0.wl_0_61                     0          27.614f  $ wordline
Cwire366  xsram.xbank0.wl_0_62                     0          27.614f  $ wordline
Cwire367  xsram.xbank0.wl_0_63                     0          27.614f  $ wordline
Cwire368  xsram.xbank0.wl_0_64                     0          27.614f  $ wordline
Cwire369  xsram.xbank0.wl_0_65                     0          27.614f  $ wordline
Cwire370  xsram.xbank0.wl_0_66                     0          27.614f  $ wordline
Cwire371  xsram.xbank0.wl_0_67                     0          27.614f  $ wordline
Cwire372  xsram.xbank0.wl_0_68                     0          27.614f  $ wordline
Cwire373  xsram.xbank0.wl_0_69                     0          27.614f  $ wordline
Cwire374  xsram.xbank0.wl_0_7                      0          27.614f  $ wordline
Cwire375  xsram.xbank0.wl_0_70                     0          27.614f  $ wordline
Cwire376  xsram.xbank0.wl_0_71                     0          27.614f  $ wordline
Cwire377  xsram.xbank0.wl_0_72                     0          27.614f  $ wordline
Cwire378  xsram.xbank0.wl_0_73                     0          27.614f  $ wordline
Cwire379  xsram.xbank0.wl_0_74                     0          27.614f  $ wordline
Cwire380  xsram.xbank0.wl_0_75                     0          27.614f  $ wordline
Cwire381  xsram.xbank0.wl_0_76                     0          27.614f  $ wordline
Cwire382  xsram.xbank0.wl_0_77                     0          27.614f  $ wordline
Cwire383  xsram.xbank0.wl_0_78                     0          27.614f  $ wordline
Cwire384  xsram.xbank0.wl_0_79                     0          27.614f  $ wordline
Cwire385  xsram.xbank0.wl_0_8                      0          27.614f  $ wordline
Cwire386  xsram.xbank0.wl_0_80                     0          27.614f  $ wordline
Cwire387  xsram.xbank0.wl_0_81                     0          27.614f  $ wordline
Cwire388  xsram.xbank0.wl_0_82                     0          27.614f  $ wordline
Cwire389  xsram.xbank0.wl_0_83                     0          27.614f  $ wordline
Cwire390  xsram.xbank0.wl_0_84                     0          27.614f  $ wordline
Cwire391  xsram.xbank0.wl_0_85                     0          27.614f  $ wordline
Cwire392  xsram.xbank0.wl_0_86                     0          27.614f  $ wordline
Cwire393  xsram.xbank0.wl_0_87                     0          27.614f  $ wordline
Cwire394  xsram.xbank0.wl_0_88                     0          27.614f  $ wordline
Cwire395  xsram.xbank0.wl_0_89                     0          27.614f  $ wordline
Cwire396  xsram.xbank0.wl_0_9                      0          27.614f  $ wordline
Cwire397  xsram.xbank0.wl_0_90                     0          27.614f  $ wordline
Cwire398  xsram.xbank0.wl_0_91                     0          27.614f  $ wordline
Cwire399  xsram.xbank0.wl_0_92                     0          27.614f  $ wordline
Cwire400  xsram.xbank0.wl_0_93                     0          27.614f  $ wordline
Cwire401  xsram.xbank0.wl_0_94                     0          27.614f  $ wordline
Cwire402  xsram.xbank0.wl_0_95                     0          27.614f  $ wordline
Cwire403  xsram.xbank0.wl_0_96                     0          27.614f  $ wordline
Cwire404  xsram.xbank0.wl_0_97                     0          27.614f  $ wordline
Cwire405  xsram.xbank0.wl_0_98                     0          27.614f  $ wordline
Cwire406  xsram.xbank0.wl_0_99                     0          27.614f  $ wordline
Cwire407  xsram.xbank0.wl_1_0                      0          27.528f  $ wordline
Cwire408  xsram.xbank0.wl_1_1                      0          27.528f  $ wordline
Cwire409  xsram.xbank0.wl_1_10                     0          27.528f  $ wordline
Cwire410  xsram.xbank0.wl_1_100                    0          27.528f  $ wordline
Cwire411  xsram.xbank0.wl_1_101                    0          27.528f  $ wordline
Cwire412  xsram.xbank0.wl_1_102                    0          27.528f  $ wordline
Cwire413  xsram.xbank0.wl_1_103                    0          27.528f  $ wordline
Cwire414  xsram.xbank0.wl_1_104                    0          27.528f  $ wordline
Cwire415  xsram.xbank0.wl_1_105                    0          27.528f  $ wordline
Cwire416  xsram.xbank0.wl_1_106                    0          27.528f  $ wordline
Cwire417  xsram.xbank0.wl_1_107                    0          27.528f  $ wordline
Cwire418  xsram.xbank0.wl_1_108                    0          27.528f  $ wordline
Cwire419  xsram.xbank0.wl_1_109                    0          27.528f  $ wordline
Cwire420  xsram.xbank0.wl_1_11                     0          27.528f  $ wordline
Cwire421  xsram.xbank0.wl_1_110                    0          27.528f  $ wordline
Cwire422  xsram.xbank0.wl_1_111                    0          27.528f  $ wordline
Cwire423  xsram.xbank0.wl_1_112                    0          27.528f  $ wordline
Cwire424  xsram.xbank0.wl_1_113                    0          27.528f  $ wordline
Cwire425  xsram.xbank0.wl_1_114                    0          27.528f  $ wordline
Cwire426  xsram.xbank0.wl_1_115                    0          27.528f  $ wordline
Cwire427  xsram.xbank0.wl_1_116                    0          27.528f  $ wordline
Cwire428  xsram.xbank0.wl_1_117                    0          27.528f  $ wordline
Cwire429  xsram.xbank0.wl_1_118                    0          27.528f  $ wordline
Cwire430  xsram.xbank0.wl_1_119                    0          27.528f  $ wordline
Cwire431  xsram.xbank0.wl_1_12                     0          27.528f  $ wordline
Cwire432  xsram.xbank0.wl_1_120                    0          27.528f  $ wordline
Cwire433  xsram.xbank0.wl_1_121                    0          27.528f  $ wordline
Cwire434  xsram.xbank0.wl_1_122                    0          27.528f  $ wordline
Cwire435  xsram.xbank0.wl_1_123                    0          27.528f  $ wordline
Cwire436  xsram.xbank0.wl_1_124                    0          27.528f  $ wordline
Cwire437  xsram.xbank0.wl_1_125                    0          27.528f  $ wordline
Cwire438  xsram.xbank0.wl_1_126                    0          27.528f  $ wordline
Cwire439  xsram.xbank0.wl_1_127                    0          27.528f  $ wordline
Cwire440  xsram.xbank0.wl_1_13                     0          27.528f  $ wordline
Cwire441  xsram.xbank0.wl_1_14                     0          27.528f  $ wordline
Cwire442  xsram.xbank0.wl_1_15                     0          27.528f  $ wordline
Cwire443  xsram.xbank0.wl_1_16                     0          27.528f  $ wordline
Cwire444  xsram.xbank0.wl_1_17                     0          27.528f  $ wordline
Cwire445  xsram.xbank0.wl_1_18                     0          27.528f  $ wordline
Cwire446  xsram.xbank0.wl_1_19                     0          27.528f  $ wordline
Cwire447  xsram.xbank0.wl_1_2                      0          27.528f  $ wordline
Cwire448  xsram.xbank0.wl_1_20                     0          27.528f  $ wordline
Cwire449  xsram.xbank0.wl_1_21                     0          27.528f  $ wordline
Cwire450  xsram.xbank0.wl_1_22                     0          27.528f  $ wordline
Cwire451  xsram.xbank0.wl_1_23                     0          27.528f  $ wordline
Cwire452  xsram.xbank0.wl_1_24                     0          27.528f  $ wordline
Cwire453  xsram.xbank0.wl_1_25                     0          27.528f  $ wordline
Cwire454  xsram.xbank0.wl_1_26                     0          27.528f  $ wordline
Cwire455  xsram.xbank0.wl_1_27                     0          27.528f  $ wordline
Cwire456  xsram.xbank0.wl_1_28                     0          27.528f  $ wordline
Cwire457  xsram.xbank0.wl_1_29                     0          27.528f  $ wordline
Cwire458  xsram.xbank0.wl_1_3                      0          27.528f  $ wordline
Cwire459  xsram.xbank0.wl_1_30                     0          27.528f  $ wordline
Cwire460  xsram.xbank0.wl_1_31                     0          27.528f  $ wordline
Cwire461  xsram.xbank0.wl_1_32                     0          27.528f  $ wordline
Cwire462  xsram.xbank0.wl_1_33                     0          27.528f  $ wordline
Cwire463  xsram.xbank0.wl_1_34                     0          27.528f  $ wordline
Cwire464  xsram.xbank0.wl_1_35                     0          27.528f  $ wordline
Cwire465  xsram.xbank0.wl_1_36                     0          27.528f  $ wordline
Cwire466  xsram.xbank0.wl_1_37                     0          27.528f  $ wordline
Cwire467  xsram.xbank0.wl_1_38                     0          27.528f  $ wordline
Cwire468  xsram.xbank0.wl_1_39                     0          27.528f  $ wordline
Cwire469  xsram.xbank0.wl_1_4                      0          27.528f  $ wordline
Cwire470  xsram.xbank0.wl_1_40                     0          27.528f  $ wordline
Cwire471  xsram.xbank0.wl_1_41                     0          27.528f  $ wordline
Cwire472  xsram.xbank0.wl_1_42                     0          27.528f  $ wordline
Cwire473  xsram.xbank0.wl_1_43                     0          27.528f  $ wordline
Cwire474  xsram.xbank0.wl_1_44                     0          27.528f  $ wordline
Cwire475  xsram.xbank0.wl_1_45                     0          27.528f  $ wordline
Cwire476  xsram.xbank0.wl_1_46                     0          27.528f  $ wordline
Cwire477  xsram.xbank0.wl_1_47                     0          27.528f  $ wordline
Cwire478  xsram.xbank0.wl_1_48                     0          27.528f  $ wordline
Cwire479  xsram.xbank0.wl_1_49                     0          27.528f  $ wordline
Cwire480  xsram.xbank0.wl_1_5                      0          27.528f  $ wordline
Cwire481  xsram.xbank0.wl_1_50                     0          27.528f  $ wordline
Cwire482  xsram.xbank0.wl_1_51                     0          27.528f  $ wordline
Cwire483  xsram.xbank0.wl_1_52                     0          27.528f  $ wordline
Cwire484  xsram.xbank0.wl_1_53                     0          27.528f  $ wordline
Cwire485  xsram.xbank0.wl_1_54                     0          27.528f  $ wordline
Cwire486  xsram.xbank0.wl_1_55                     0          27.528f  $ wordline
Cwire487  xsram.xbank0.wl_1_56                     0          27.528f  $ wordline
Cwire488  xsram.xbank0.wl_1_57                     0          27.528f  $ wordline
Cwire489  xsram.xbank0.wl_1_58                     0          27.528f  $ wordline
Cwire490  xsram.xbank0.wl_1_59                     0          27.528f  $ wordline
Cwire491  xsram.xbank0.wl_1_6                      0          27.528f  $ wordline
Cwire492  xsram.xbank0.wl_1_60                     0          27.528f  $ wordline
Cwire493  xsram.xbank0.wl_1_61                     0          27.528f  $ wordline
Cwire494  xsram.xbank0.wl_1_62                     0          27.528f  $ wordline
Cwire495  xsram.xbank0.wl_1_63                     0          27.528f  $ wordline
Cwire496  xsram.xbank0.wl_1_64                     0          27.528f  $ wordline
Cwire497  xsram.xbank0.wl_1_65                     0          27.528f  $ wordline
Cwire498  xsram.xbank0.wl_1_66                     0          27.528f  $ wordline
Cwire499  xsram.xbank0.wl_1_67                     0          27.528f  $ wordline
Cwire500  xsram.xbank0.wl_1_68                     0          27.528f  $ wordline
Cwire501  xsram.xbank0.wl_1_69                     0          27.528f  $ wordline
Cwire502  xsram.xbank0.wl_1_7                      0          27.528f  $ wordline
Cwire503  xsram.xbank0.wl_1_70                     0          27.528f  $ wordline
Cwire504  xsram.xbank0.wl_1_71                     0          27.528f  $ wordline
Cwire505  xsram.xbank0.wl_1_72                     0          27.528f  $ wordline
Cwire506  xsram.xbank0.wl_1_73                     0          27.528f  $ wordline
Cwire507  xsram.xbank0.wl_1_74                     0          27.528f  $ wordline
Cwire508  xsram.xbank0.wl_1_75                     0          27.528f  $ wordline
Cwire509  xsram.xbank0.wl_1_76                     0          27.528f  $ wordline
Cwire510  xsram.xbank0.wl_1_77                     0          27.528f  $ wordline
Cwire511  xsram.xbank0.wl_1_78                     0          27.528f  $ wordline
Cwire512  xsram.xbank0.wl_1_79                     0          27.528f  $ wordline
Cwire513  xsram.xbank0.wl_1_8                      0          27.528f  $ wordline
Cwire514  xsram.xbank0.wl_1_80                     0          27.528f  $ wordline
Cwire515  xsram.xbank0.wl_1_81                     0          27.528f  $ wordline
Cwire516  xsram.xbank0.wl_1_82                     0          27.528f  $ wordline
Cwire517  xsram.xbank0.wl_1_83                     0          27.528f  $ wordline
Cwire518  xsram.xbank0.wl_1_84                     0          27.528f  $ wordline
Cwire519  xsram.xbank0.wl_1_85                     0          27.528f  $ wordline
Cwire520  xsram.xbank0.wl_1_86                     0          27.528f  $ wordline
Cwire521  xsram.xbank0.wl_1_87                     0          27.528f  $ wordline
Cwire522  xsram.xbank0.wl_1_88                     0          27.528f  $ wordline
Cwire523  xsram.xbank0.wl_1_89                     0          27.528f  $ wordline
Cwire524  xsram.xbank0.wl_1_9                      0          27.528f  $ wordline
Cwire525  xsram.xbank0.wl_1_90                     0          27.528f  $ wordline
Cwire526  xsram.xbank0.wl_1_91                     0          27.528f  $ wordline
Cwire527  xsram.xbank0.wl_1_92                     0          27.528f  $ wordline
Cwire528  xsram.xbank0.wl_1_93                     0          27.528f  $ wordline
Cwire529  xsram.xbank0.wl_1_94                     0          27.528f  $ wordline
Cwire530  xsram.xbank0.wl_1_95                     0          27.528f  $ wordline
Cwire531  xsram.xbank0.wl_1_96                     0          27.528f  $ wordline
Cwire532  xsram.xbank0.wl_1_97                     0          27.528f  $ wordline
Cwire533  xsram.xbank0.wl_1_98                     0          27.528f  $ wordline
Cwire534  xsram.xbank0.wl_1_99                     0          27.528f  $ wordline
Cwire535  xsram.clk_buf1                           0          59.094f  $ internal clock
Cwire536  xsram.clk_buf0                           0          63.852f  $ internal clock
Cwire537  xsram.rbl_bl0                            0          40.651f  $ replica bitline
Cwire538  xsram.xbank0.rbl_bl_0_1                  0          26.830f  $ replica bitline
Cwire539  xsram.xbank0.rbl_bl_1_0                  0          43.673f  $ replica bitline
Cwire540  xsram.rbl_bl1                            0          58.658f  $ replica bitline
Cwire541  xsram.xbank0.rbl_br_0_0                  0          34.137f  $ replica bitline
Cwire542  xsram.xbank0.rbl_br_0_1                  0          33.188f  $ replica bitline
Cwire543  xsram.xbank0.rbl_br_1_0                  0          31.149f  $ replica bitline
Cwire544  xsram.xbank0.rbl_br_1_1                  0          32.006f  $ replica bitline
Cwire545  xsram.xbank0.rbl_wl0                     0          27.614f  $ replica wordline
Cwire546  xsram.xbank0.rbl_wl1                     0          27.528f  $ replica wordline
