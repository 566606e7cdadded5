# base_digest.py: placement and base layers of sugarbird_axe
components 193895 73ccab7c5b5b8bf0c1380345168e5145b385d35453c98200b6dd5107f56ebb94
block 0 b8ece39d2c92
block 1 207b4c437b1a
block 2 13da395a1530
block 3 0c1bbc85bb7d
block 4 450cbb5ed1c2
block 5 36339d0b10e8
block 6 ff2e293677c0
block 7 0de6d886ae8f
block 8 b4811ff59ad2
block 9 0ad1a38fea41
block 10 770320c6a56f
block 11 3af77837e49a
block 12 eaab48d616b9
block 13 8f255192ccc2
block 14 0c5fae4aad7f
block 15 7457d74de5f4
block 16 ff8702165576
block 17 f52fa8d70461
block 18 68c6f56e2b97
block 19 277c4a42cc45
block 20 b3815007dce3
block 21 83f01606c8b5
block 22 5131162dda67
block 23 78e6aeee9dea
block 24 287b94b9b798
block 25 3d0df24c0a69
block 26 874e16c4a66c
block 27 30a204acfcaa
block 28 bc58820bc767
block 29 ae97cc809fdb
block 30 a8e69d6b419c
block 31 1d103f0c54b8
block 32 33ebe5c92607
block 33 a6a46b41a3ea
block 34 f7d491855f0d
block 35 a62398723c47
block 36 eb2d7ac59d3f
block 37 e0df74220639
block 38 90d8df8b421f
block 39 58b00655eb86
block 40 73e4cc1835f9
block 41 3fb50477511d
block 42 8cc4b0026fb4
block 43 711843f981c2
block 44 2ab248748b22
block 45 3631e2efbf1d
block 46 4e5092ff0dd3
block 47 2a4f2a0c7c59
block 48 c4a39ec7941d
block 49 fa4c696465a3
block 50 bcd580b55807
block 51 975dea5abdd4
block 52 0c82bd054fb3
block 53 3b94b51ae8c2
block 54 288c14e8d73c
block 55 24d515dedcfc
block 56 ea3a632a6258
block 57 738d5d070e0c
block 58 599fe0dc5582
block 59 17b1b29c8a4b
block 60 570bcdc433cd
block 61 e76eb1e6a31a
block 62 eae885c0a73e
block 63 f103d439515c
block 64 a42abba1d59f
block 65 944e66721c0e
block 66 50ee02aa2600
block 67 5bdb7d52cdfe
block 68 a598c8942080
block 69 9a4f4b3e88bc
block 70 4cf05cbe1df3
block 71 4a4f8eb734f8
block 72 8133b0f73018
block 73 f87dea49e0fd
block 74 8aa5435d075e
block 75 fd57a5ff3782
block 76 ed4d71d2adce
block 77 71a090123015
block 78 a9b59be45771
block 79 77112b546c42
block 80 3dd8b86f5a82
block 81 539d114ba68c
block 82 f4e5934fce76
block 83 5fb74f88f758
block 84 857f4bda6f06
block 85 976c4f9c4cab
block 86 1f36c935c734
block 87 ccc182fb5752
block 88 06257e637af9
block 89 775691156956
block 90 a25a44e5c7d2
block 91 ca0164fbc1fe
block 92 92f199ed9ff6
block 93 4067a3901942
block 94 d26a3a035122
block 95 b099dac68f9f
block 96 f1d21db2138c
block 97 1c4ae55542ce
block 98 5463020628ce
block 99 68e502f11573
block 100 f397d21cefaf
block 101 8020c3dd4687
block 102 710129d09c33
block 103 5e29a658d13c
block 104 e9517cb6c61f
block 105 cc51a4e0db2f
block 106 70acb025d08d
block 107 bc0207fa0660
block 108 072b0047f8c4
block 109 d539c319eff6
block 110 d326a7b0501c
block 111 32a34d5eca98
block 112 ec9b3f2f994c
block 113 449d01593383
block 114 52120077c939
block 115 a7535599ca79
block 116 643d96f851e5
block 117 02695364c7f0
block 118 fd0be9628a2f
block 119 6f40f3c2735a
block 120 fe780b4abcb1
block 121 a035f709e26f
block 122 d8eee795a855
block 123 62c4041516bd
block 124 63a5643ed193
block 125 55f908c828e5
block 126 6ffb01dca886
block 127 fcd2f514674d
block 128 44e38d129bd8
block 129 a5e8b1d3457e
block 130 ff578c84ed18
block 131 c798b956435a
block 132 de15aad1c819
block 133 80345e6318ad
block 134 96da355dfe81
block 135 04dccf4b17dc
block 136 df7f7ef36aeb
block 137 117ab6e6732c
block 138 847345877e78
block 139 03ef841bb333
block 140 4fddbe30bb37
block 141 b8df2c5b90e4
block 142 611539ec17c6
block 143 706d836d20b9
block 144 04274009ee06
block 145 69827c841457
block 146 251a7a6f2ebf
block 147 103751f7b0ce
block 148 917d520a0696
block 149 33926da99bc3
block 150 9958c750cd7f
block 151 502fd1a7da0d
block 152 2ad04e321bae
block 153 724e4ab2cca7
block 154 ea7a831f1913
block 155 4f34a25f65fc
block 156 7e3a98b8d0b7
block 157 d517a91d4c2e
block 158 254ea5ab97d8
block 159 085ab6c5f780
block 160 d53212226a9e
block 161 2c62f8c476b8
block 162 84a232776808
block 163 9911fdacd083
block 164 9c3897298759
block 165 358153f6cfa4
block 166 48022792d3bb
block 167 65c80f838213
block 168 160a8dfcdbd7
block 169 18eb6d7ea976
block 170 465dd0562228
block 171 8f3d9d99d188
block 172 247c81ed9206
block 173 50f4526ea16e
block 174 bc36bd171168
block 175 d30a88367412
block 176 dd79451c14e4
block 177 f37119461e72
block 178 975eac3eff87
block 179 2d0b60c04b49
block 180 81fcee3add78
block 181 4b7d936d793e
block 182 7e7b3fb8c280
block 183 173328732c49
block 184 3c4b71cb9e11
block 185 ee51fba078f6
block 186 4af52042d0bb
block 187 b149155d9445
block 188 bd74d8949114
block 189 a1b946b20102
block 190 d660aad6cb33
block 191 22dce2b875d9
block 192 1c3516976b5b
block 193 59b98d37d66d
layer 1/0 8bfa65a87c10209d71a43340ddea334418bcae3e58eef4f90165dff7c6f2141d well drawing
layer 1/251 c6f98f55e778bf183aa945b59db57cb3032be179e8acfe4616e7244e999afca7 well pin
layer 2/0 6c71561748a01cc244e061ec6258645eec0a413afcbe1b268eeb5d5788518d39 fin drawing
layer 3/251 4a44833c5524825764b21205dc441f258f90783e7964268c9b96986c2d20c2d7 P_SUB pin
layer 7/0 51ebf1d178127d78f1cb59cd2918d76c80551f46c7b14f6fb5bc6406b4cdf9f3 GATE
layer 10/0 2cf574af3749772e4ef1c2d282e4e40da26dee40efd1c5ced7519c8121ac2496 GCut drawing
layer 11/0 14e3b50195659ab6f780530f6c80a35b0fb33d38b20d35e287ed17f363f0aa4a Active drawing
layer 12/0 b2e63ea3520839c091eb766419ff95cf4788263d83241812fae5c59c0a745be7 Nselect drawing
layer 13/0 8f01451e41707184d6d7d14441f167b588100e85705b260e29be568056d9c689 Pselect drawing
layer 16/0 89b53c6cadad5dc077ff1f5482c6d45c657126da7b98baf6c6c4239accb56b81 LIG drawing
layer 17/0 3196832306ef036f8ee4f075b88d263b196f943914fd4419716e9bb9c87d86ce LISD drawing
layer 88/0 abee0e86b056d5f38f73c29cc2f5c837b3a4ea0c0486b364a06a53f263dab82d SDT drawing
layer 97/0 e3ada9652015fe775020e2648adeeee55ecbf607ca1a1b9f6fb073ed2b788e66 SLVT drawing
layer 98/0 46bff3a755b0eba4901b22c475ba596b2d95ae203c4689dc7d36ccebef396f27 LVT drawing
layer 100/0 ceb0ea84e7e0c15ac1ac3dd3b0940add4d3b5106a8d27df7e0d87447efc76586 BOUNDARY
layer 235/0 142b8ca1aba2e19f87f4a5a98208c4f201b1f03c0b739e6d7621a497d2cbd3d6 DIEAREA
