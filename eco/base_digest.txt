# base_digest.py: placement and base layers of sugarbird_axe
components 196581 9e14c96eb89797306769dc0d61c1abf89e6b843860ab4194c3475da1a267a507
block 0 2334f8ca51c0
block 1 cc9e91d0685e
block 2 7d65ef23fd67
block 3 d50604c706b2
block 4 6955ab788933
block 5 f5312cd98b76
block 6 5ee84bbb369f
block 7 554d350a14d3
block 8 213976aabc9c
block 9 f75daa54d63b
block 10 31829faa5608
block 11 aabf886814f7
block 12 7ef070b36725
block 13 7eb5116b7d08
block 14 071be2520a44
block 15 a19e82ad7ab1
block 16 9ba1c7ed898a
block 17 50aefc85554a
block 18 a76c80090303
block 19 01733bc36413
block 20 8cc51c71867c
block 21 f24cedd5a223
block 22 221d221c8f48
block 23 aa08562b9897
block 24 b2258ea91055
block 25 f9c056cc0759
block 26 28751d07daf1
block 27 eb7084f2bec9
block 28 3470cf987383
block 29 0c4642a544fc
block 30 a6fbaac70d58
block 31 ef3ef285b1e8
block 32 4d47f677f132
block 33 f153e6051c70
block 34 f38a29af3619
block 35 145fed0202de
block 36 64f84745ec1b
block 37 4e9c7afb090e
block 38 ab28fb566b38
block 39 68e5c7fe0a08
block 40 c123c5c7af6c
block 41 0809ab77aac7
block 42 79be9621ea0d
block 43 736654fefd05
block 44 26671f48dc70
block 45 7aaec1e0ef7b
block 46 bcd4b434dafd
block 47 b788fbe9d6ea
block 48 a18a6dd86380
block 49 598c7f7315a2
block 50 828a3de44d8c
block 51 237cfe252305
block 52 884196196e0b
block 53 e125ed465b81
block 54 a9e877d3abe0
block 55 c80dcb4ba933
block 56 19ceed1675f1
block 57 9c20082b9302
block 58 df9a84552b4f
block 59 73209bf35a93
block 60 35e35762a84d
block 61 415e865027c7
block 62 23b9002ff412
block 63 4a0eb48f4dd6
block 64 3a88373f43c4
block 65 7113433bad16
block 66 64db2fec8b0e
block 67 5971916647f8
block 68 7f57c495226c
block 69 08a09075cb96
block 70 a0762fdc0422
block 71 c4c79dced5c8
block 72 072592f626c8
block 73 668058fdacdc
block 74 0869f46c19a4
block 75 4ffc26aeacec
block 76 189ee1940b22
block 77 52d417f02467
block 78 998d8fc162dc
block 79 968cef6d040f
block 80 55ee314de470
block 81 306c9af3f289
block 82 edb704a2e9d6
block 83 19d5c3d139ff
block 84 0bdf034134bf
block 85 551be0dc001b
block 86 df269f675d70
block 87 b5f0d0d37bc6
block 88 69394a198e7f
block 89 3ee4b1f84841
block 90 b3ccb2248d91
block 91 905f46ab7a65
block 92 07889f004dd5
block 93 49c0c9e5f632
block 94 12d8959e8537
block 95 793141233646
block 96 d18925641e5f
block 97 6ca622ac4289
block 98 59ce90ba517c
block 99 dc6591b3a197
block 100 9b501ce99dd6
block 101 07b3b268fb5d
block 102 9e0cfc984888
block 103 819eb3e48db7
block 104 05f1f8aaa038
block 105 d8d2d0711f6d
block 106 181b09725c35
block 107 cad1c7c7a36f
block 108 6fe7f1b4664b
block 109 60cba10b2759
block 110 8d34d5f0490c
block 111 658ac17e4512
block 112 03e71d3e0450
block 113 616fd774e80c
block 114 dbbdbf2695e3
block 115 165cdb7c2c84
block 116 a79e8c17f6c2
block 117 a5888c024748
block 118 efd6cbedbba3
block 119 bdd65810a362
block 120 afb69755c13b
block 121 9f4c0a5dfdc2
block 122 8d02c59e1258
block 123 4287501bd3ff
block 124 3c8e99260f62
block 125 fe620f07f785
block 126 3a29617c751e
block 127 d35bb5479111
block 128 475552f7f33c
block 129 51ccb09b8d2f
block 130 3b86e741afe6
block 131 85f4a64bbab3
block 132 ba9f83248761
block 133 fe670eed8450
block 134 9ecc55c784ba
block 135 d3401856d5e5
block 136 941805e74851
block 137 db2ba5f6b5b7
block 138 96fa637e36e3
block 139 22909e6a704d
block 140 21cbd88dbc87
block 141 2de53ad7dc03
block 142 226b8cf8a8b3
block 143 5ce74e23516c
block 144 1cb6669eb12f
block 145 942c5bb9dd91
block 146 bd1ad041944b
block 147 2cfd7977431d
block 148 0d31cd65645c
block 149 756ab21f9a46
block 150 7ed392a3c001
block 151 bed026f27429
block 152 83f0db680bff
block 153 5bb578e52366
block 154 4f85945f48bc
block 155 1cefb89a097f
block 156 6f3815ebbd8b
block 157 7a217f61ef4a
block 158 cc927321f604
block 159 b6bbd83790e1
block 160 023e9819b82b
block 161 0b0cc3eec768
block 162 d7bc63ce9041
block 163 f7a61e578089
block 164 30c505f69b78
block 165 169cfafea9a3
block 166 01c36673e14d
block 167 9a4ab0ade6e9
block 168 da348aa5b8ea
block 169 474b8af496f4
block 170 1081f4fd6c9e
block 171 c379c7d0b70b
block 172 09077473db9c
block 173 73587997f544
block 174 0846c89e61cc
block 175 f0a9795764de
block 176 f78def16af7e
block 177 e8d59b5d4c06
block 178 d726ff53c609
block 179 a57bb35fffe1
block 180 f9ce56329d17
block 181 a8f179f67b68
block 182 98cbfc2a4363
block 183 957ee2c0a51c
block 184 04f05e947ba5
block 185 b20632aeb46e
block 186 05453dea9774
block 187 9c5cb832beea
block 188 1a9c141ef3d1
block 189 f91af8bf0b40
block 190 350a4773f27d
block 191 48dca0ef325e
block 192 61e840456592
block 193 27612e2a1518
block 194 237dfcf5f798
block 195 c54c5ec8cb8f
block 196 460c23bafc80
layer 1/0 280f3e82944760dfe496b70cbb2ebe27567b7f5d1ada6a95ad441e2f784ac0ee well drawing
layer 1/251 a4e9bb258bda2f7980514c3bd59fab4015aaf35dea5300190b937ffdbcc78a6e well pin
layer 2/0 16ce447e2b34c98043ceabd98d7cf24f528576938464b92fc3907d972b2f21ca fin drawing
layer 3/251 d84111d3ca633f8e640fec0929f51e2a7deb663b4468dc26668cb8385f9e97ee P_SUB pin
layer 7/0 85fefe9a6abd8c09774d2a4dbcaf87d86e45ca1eba2e7421f1db229fbd7a3646 GATE
layer 10/0 efc464ed81f50f40e093e688d28b0bfacca3bfb8e81b90bff0dfa7acfbc12deb GCut drawing
layer 11/0 0e8646c3ee11d4f3524cf14f81f6b4cac5bba6f53c5b7cb5df824035cd132bc3 Active drawing
layer 12/0 4d7a77f8240ad3c03dcadd5d67a7300b01a50a8daee6d7dfc5ad426bd440da1b Nselect drawing
layer 13/0 975ac040c60c28a73b0225195960c7cb7d27df42c3cad56f5692588cc9259538 Pselect drawing
layer 16/0 b5666b3a7a2dcda0996d0ee9e309e47531ecc4da6bb106da4fcf018b4b7402d2 LIG drawing
layer 17/0 9b8f93ad32bcd73728029c0b37d777d9b325346e397633bad7a9c64c3d0f3261 LISD drawing
layer 88/0 8a5a1a4348198f84e1192b2d49a51a69ebbe939a6b5bcd17b676761b5c00cd25 SDT drawing
layer 97/0 05837eacae315dbbc53f2bae63381b6a4bdf5991654eed8a8f88aa8337e3a807 SLVT drawing
layer 98/0 c3f14b089c52cdd6b0dbfcbd590541375622664fa7d1bca210dace930757a6d7 LVT drawing
layer 100/0 af622d14c1048a7249215485f59f0e778f8951ae14f2ccee1b4564fdffb2bff7 BOUNDARY
layer 235/0 142b8ca1aba2e19f87f4a5a98208c4f201b1f03c0b739e6d7621a497d2cbd3d6 DIEAREA
