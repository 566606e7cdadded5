# base_digest.py: placement and base layers of sugarbird_axe
components 197607 1842f54c36523d6525aa4f3448414deaeda656092322ac06e397bbe3193482ca
block 0 7ff1be44b262
block 1 8afad9380569
block 2 d57f3b0e5508
block 3 da20194001b1
block 4 08eb2a4a9377
block 5 a47660bafeda
block 6 d9d0c4815338
block 7 52915ee092f5
block 8 1035e32e4ee6
block 9 40e1a39673ff
block 10 a683cdd4cb79
block 11 bb4d533334c9
block 12 e8db5d80e23b
block 13 3da881e7f60f
block 14 2daa6180c897
block 15 bf588b1d090f
block 16 46577827897d
block 17 813e553a2fd0
block 18 d6a29a8f472e
block 19 5458397cea73
block 20 6793535e05b7
block 21 a42edfe8aa63
block 22 58a5738be81b
block 23 f8e48e038d7a
block 24 cdce5dec0152
block 25 f25d855d7015
block 26 b0584485b021
block 27 8819c3b3d943
block 28 ae15c3c598ba
block 29 1f615021ae65
block 30 d523a460cbfe
block 31 1967891cd871
block 32 4fb033ea5778
block 33 77cc01a41963
block 34 0a7f04154b5a
block 35 dcb0d57802e7
block 36 3154548932c4
block 37 a34cfc86cb85
block 38 1aa4245bab96
block 39 29895babd59d
block 40 34cc16ccca1d
block 41 ee00b5fe273c
block 42 a9fd58f44579
block 43 2b8f340562bf
block 44 3077a06fb1e1
block 45 03b00bae96a3
block 46 12dcadadf2e6
block 47 2dd4391bb1a7
block 48 4546e44bd6cf
block 49 b6e2fb8d83cd
block 50 0218eeba2f4a
block 51 16b236a64957
block 52 3789daf58936
block 53 3dc4de78e25f
block 54 01fbbbc720b4
block 55 8afd032398c2
block 56 6dee82a31dea
block 57 8a4f8f21b03e
block 58 d9e36bded21e
block 59 b002ad2aefc9
block 60 3e97dd8f1836
block 61 34ecbf1ade7a
block 62 463693a0161a
block 63 f45c899077a0
block 64 5d23d488323b
block 65 f5f7987daac8
block 66 d7bd337e9960
block 67 ad0882c2615e
block 68 2dcec55a5a21
block 69 edaf4e89840a
block 70 f8ea469fc805
block 71 d7c561578a0e
block 72 0941e6f678ff
block 73 f6f0aae92f02
block 74 8408a844ad88
block 75 b96491f248d5
block 76 3e6a35e6903d
block 77 7f01701302aa
block 78 e972374f6f8a
block 79 5dd4cbc25cc7
block 80 b35ba0f688ab
block 81 553dbd189d1b
block 82 a73272f4b3d8
block 83 d929aa696af4
block 84 be494b2966a7
block 85 8ba9d330ebc1
block 86 e6feadfd8b96
block 87 23622409e378
block 88 2e11e08360ca
block 89 b92ea74046f7
block 90 dedf7320158b
block 91 0289daf1e592
block 92 1532068e50fa
block 93 ea142c402c3f
block 94 89f6af51b222
block 95 207c1b69c8d2
block 96 7cc02ef16f19
block 97 de72fefe8fda
block 98 32282396cfbb
block 99 4da2dbefdbfb
block 100 dd4e5ccd7a26
block 101 2f81e1f2561e
block 102 ce811bc7e52c
block 103 93a4a316af61
block 104 ecb21fca7f90
block 105 92adcfef26bc
block 106 8dffd3fca77b
block 107 34abbd2251b0
block 108 7c2178bcacbb
block 109 3428ed5fdf3d
block 110 2f3e5e760a90
block 111 4c71ac5b39b3
block 112 bec9aa23691c
block 113 90c4f962556a
block 114 e7cd48e2eb9c
block 115 1470f343cfaf
block 116 8467ee15cc6d
block 117 265d42fcd5b2
block 118 987fd23bf0fe
block 119 9182973c8fd6
block 120 2002f63db02e
block 121 52c69be9543f
block 122 05e09d093ba7
block 123 e8db76ec204e
block 124 c66a1f77cb1c
block 125 a4a144487808
block 126 901bc84b9b30
block 127 d968cb9cb650
block 128 bb8503a45995
block 129 0e98f6a8a178
block 130 450b6fe87afd
block 131 5dfd9be50faf
block 132 efda1c09fb9f
block 133 44909c338b39
block 134 6d31d7426f6a
block 135 a93b3e5cde0e
block 136 b096b2493700
block 137 0a091e4ae35e
block 138 4f1d741a9529
block 139 683d6fdf1221
block 140 aa503d4c9502
block 141 654e149f3485
block 142 087add2336ce
block 143 ef564f699a05
block 144 bcb633846130
block 145 7f43de752c6e
block 146 21bb09e02e2c
block 147 6132d37d8814
block 148 17017fd62f82
block 149 6040599925f2
block 150 e05908c3f985
block 151 892aaf4e2f60
block 152 d6286869d5fa
block 153 bd518d8f5cf4
block 154 a39622407e05
block 155 21fd8d695b95
block 156 1e66918607af
block 157 70c45f56571f
block 158 e7f55004e3f4
block 159 8e91744240ce
block 160 6e4216023945
block 161 2aa9d7d0c1ce
block 162 5a9bdb46fd47
block 163 cea76f5afcd7
block 164 99e3ba7afa25
block 165 f70166603f51
block 166 e7438a7e76e4
block 167 a829042804a3
block 168 f7a880e1b1f5
block 169 a26b528e5aff
block 170 9314545c07f3
block 171 b5b6bc2e189e
block 172 f6c8b8f15b6e
block 173 5f0c36c99fc7
block 174 397e9a242d81
block 175 02462f158f64
block 176 4eb12cc9bf2d
block 177 2a46a45dab26
block 178 6bb636300d57
block 179 b99e8cbebe46
block 180 ee8672d9b223
block 181 0f0b0d24bf9f
block 182 594f8cb512ba
block 183 ab98dbe91626
block 184 f3ef17854d5e
block 185 ca9168f0938e
block 186 f92444692bb8
block 187 a2e6f0dbc420
block 188 4e38cd1a79f5
block 189 87669b0f5a97
block 190 8f9a8ae3bff8
block 191 f61c0cfa658b
block 192 90d17db7625b
block 193 d0b55cc17cf5
block 194 94c0528512d7
block 195 3918aef281e7
block 196 f3c6c1bce4fd
block 197 92cdbf2dbaf3
layer 1/0 1ca6ecbb8309fe44f20b4e0c678b43b35659ec6cb0d106ee8897cd45793b8528 well drawing
layer 1/251 a9c1fb32085cb4297b5e398dd5cdf5e59bdb5db05e786625d329b2c3502892e5 well pin
layer 2/0 4723771755a1e98b348f85545d1478af907b27ebe99799fbe9ccf8f1296205f0 fin drawing
layer 3/251 d05ab33a75affaf6ea24a8d235817f03b9668e161009088552c442d06d71e038 P_SUB pin
layer 7/0 bb356b949dd94a98c25dd38969575eb788b85c742811e613e141d1c27b5bdfd4 GATE
layer 10/0 c92f46b4b1668aefd2e68f2982053977c5d16845b9046e7f4b51b15db3ee2bc3 GCut drawing
layer 11/0 b9e2c50e8ab3a2d2d628d141cb283e66cdacf8eff8617535e0622c172fa6721e Active drawing
layer 12/0 7f1bed7e21cfbbb1465bfd1b7375db74c3196888248c121959c9f84ac2944abd Nselect drawing
layer 13/0 d99c3faad122f0f397a531ab2290ebbbc2a709a228741dc53292204b6093a430 Pselect drawing
layer 16/0 119ab72d1c7247d90ae7e7ed61d6565f395259242e13592b9cf4d2fd46bb14a9 LIG drawing
layer 17/0 83de1d2dc54ff3ad7f489e47f1e43f528e64ab81d06b405cf64c7a04105b405f LISD drawing
layer 88/0 4e142b1c9bd4b754bdabb3da27c35f672a983c04875bca634fc13b8974e3ace2 SDT drawing
layer 97/0 cc6986719e77b8d8f9e92faf3a91d920e7ebf93b6c034b094ed3dac1131aff8d SLVT drawing
layer 98/0 157c0ca920780e510b641e90776a9933092a81b7a51e0cd10d451d07a429f679 LVT drawing
layer 100/0 0611f6ff86fd4c2929993b997e2d1fb1c923bed3bdd8036f387d330be5ed44ff BOUNDARY
layer 235/0 142b8ca1aba2e19f87f4a5a98208c4f201b1f03c0b739e6d7621a497d2cbd3d6 DIEAREA
