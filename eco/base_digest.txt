# base_digest.py: placement and base layers of sugarbird_axe
components 196426 0c280f195aa2af1328f2181a1ec049f253f9c797674101a40c40dfc1a9097ef6
block 0 dc2e97cfd1da
block 1 817333f904e0
block 2 06b85a611dae
block 3 da0c454d4a90
block 4 ec3719557be7
block 5 fe7761635231
block 6 08fd35bd5f87
block 7 3b105dc5908a
block 8 b8fa77b74ec0
block 9 c56eb6e2fab3
block 10 a17ed16870ab
block 11 c0bcf0bb59c0
block 12 998b67133d40
block 13 d1b24465cab1
block 14 15da6c7a0d1e
block 15 427334ca0a6c
block 16 7a0c94064a22
block 17 0c17398f69df
block 18 9877449a3d46
block 19 0c910d78b0a3
block 20 1fddda710584
block 21 d86bde67af3f
block 22 a7818094de7e
block 23 e7cf481ec6a9
block 24 def2796857e7
block 25 e8d4c9101eb4
block 26 a22b7d1d731e
block 27 853e14cdf62a
block 28 db44659d7b10
block 29 e9d82d8cf287
block 30 5945538a6af8
block 31 c61f9667618f
block 32 12cceb1c41d1
block 33 d422e74ad3fb
block 34 9a6b3a0a98dd
block 35 5cf6ebb66697
block 36 0a40638cd06c
block 37 49d9b284f45f
block 38 341064dbd6c7
block 39 f90eb471c4ec
block 40 c86f9fd56595
block 41 bbde8da1cf80
block 42 9f40d4eb67d2
block 43 3853a9c68266
block 44 09f41959885b
block 45 8d824e50d403
block 46 c94ca83a9a30
block 47 56853d8a7e50
block 48 a3c4ff6b5ec5
block 49 42c28d744c6c
block 50 7c834896e467
block 51 9d759f2f0821
block 52 3371b449cb91
block 53 75b13baf7f5e
block 54 9b3e57e02891
block 55 8db7a1334fea
block 56 a6498e7124eb
block 57 dad2f4937d8b
block 58 22ae372f1542
block 59 0f515f4b8e15
block 60 f5a0f2450c57
block 61 1a76256c7790
block 62 67c54a89e17a
block 63 66f32eb13d63
block 64 4dfd3759121a
block 65 e1db991181ee
block 66 37f07a1f5150
block 67 baf4ebad4afe
block 68 f1267dff8839
block 69 c8079f244cb2
block 70 b75feb1a9ce3
block 71 53a4db715fa7
block 72 87ce0dc111ea
block 73 490c93bf59f4
block 74 438e9ed3dd9c
block 75 3d131cfdc39a
block 76 77c6205da37a
block 77 9b236883e6e9
block 78 0ca7e35d44d5
block 79 b2e0732ad6f9
block 80 c333347c924b
block 81 2e00dd0c6050
block 82 7fa5cd899d27
block 83 efa32a6e4bb8
block 84 5582359ce3b2
block 85 bca31214cadd
block 86 4326b09ddcf2
block 87 308da64ee561
block 88 16c49421251d
block 89 8c97504e5240
block 90 484ec2b95fa3
block 91 5ea02c9ef72e
block 92 33bf01593b18
block 93 656fc717eb47
block 94 384b6c1ea113
block 95 2bb0253e5796
block 96 b8af591aafa5
block 97 14ff2ba8a9d7
block 98 f3c72f66cdef
block 99 67aa253bbc88
block 100 8236351b85d6
block 101 37ace45b645e
block 102 e686cb1816fc
block 103 3ab6b402cb5c
block 104 c51dc0e7a2f9
block 105 6f3edc866bc6
block 106 efafebe578ac
block 107 d62a52ed9c15
block 108 8678cdfe7b9e
block 109 e861b60516c8
block 110 4ec1aac41b91
block 111 3c28789adde1
block 112 6ec7f839363c
block 113 76199e08bd55
block 114 0c51ceff7845
block 115 3bdd7c8ce667
block 116 789d766a84e7
block 117 3e31d24e9958
block 118 0c1fd2cda522
block 119 73ca02dfef10
block 120 d1a30d6636a5
block 121 61e39107fe42
block 122 750c479fc749
block 123 ed53cf21633f
block 124 59a29b1fc8c2
block 125 eae35a87ec92
block 126 8274b4e9fe10
block 127 9ef17b61ed76
block 128 45c8a6aba16f
block 129 3f11a827d19c
block 130 da5b87f563a7
block 131 9d6e7baac092
block 132 0214633a9b33
block 133 ee21f2a13a73
block 134 9d3452f22662
block 135 d1f732206611
block 136 4a1606b56efb
block 137 12b778e1250d
block 138 1c3c40f5c837
block 139 d2d20e4e8fc0
block 140 de57835cfbd8
block 141 46b78f5b8484
block 142 1015d14bc3ed
block 143 4fdceeea7174
block 144 0b7e7c0882be
block 145 5f941b3b1743
block 146 9979e769f2a5
block 147 f1bfed6c1943
block 148 cbc4c9b7bbef
block 149 3c5ebc529450
block 150 2b9be391ca27
block 151 e7db8fc23b31
block 152 0a0e4f25df09
block 153 26ba839ca0a2
block 154 342327d5e3c0
block 155 916d8cbed303
block 156 6cd3066b60c4
block 157 9d4a52964925
block 158 d4a5a5f03b7a
block 159 7dde0fa486ab
block 160 e55ec78a98f6
block 161 6649d2cc478d
block 162 54636dd0ae52
block 163 c3d127919d69
block 164 104edb6f574e
block 165 43ef336613d1
block 166 56d5a8a03073
block 167 89cffa73642a
block 168 e12069cae081
block 169 4718f26100a8
block 170 f3aaeccbf4f8
block 171 c4fc4ad2a4c0
block 172 660e2247d8d9
block 173 1f4c92f08ae2
block 174 68dc359a44af
block 175 caf9d8122a7c
block 176 09667f149ca3
block 177 c4b8173c9fa8
block 178 4855eb3f41bc
block 179 eee56b033f22
block 180 4a49289f28dc
block 181 a3bda532f05f
block 182 b9d52d5907bd
block 183 e91e0baaf5a0
block 184 2651643df8cd
block 185 2480370a8b91
block 186 487473863ee4
block 187 ad5a62de6fec
block 188 61c62b89c8d0
block 189 65558b391607
block 190 afb03eb828b4
block 191 185e8db1a6a7
block 192 13c28a93caef
block 193 c8e2f747b153
block 194 3ef88a632be6
block 195 c41e2e851734
block 196 c2262cf9d6b3
layer 1/0 2dfddba5fa54f38322ecaee5f278bd075c2baed3d2f4414391b9a802c6975183 well drawing
layer 1/251 11b490a51bf2c144cdc7171dd3ef4a75ed603c75ce7d4da4412c07c0beaff1c7 well pin
layer 2/0 7d8da5d5d290455df3b68881d4833edfde9a85dff3a3559613ad870307df2b97 fin drawing
layer 3/251 000d78234d7625847ea3fcf4efcd580db689a828b5021cf9a69d5e03331590ee P_SUB pin
layer 7/0 e87179e5045437d4b2a8a7f6802d102f349b0391efeeb4883a1d769a45872b41 GATE
layer 10/0 ed4dc0304655b8f90e7658ee4c65ced21d465b5edbfb4448cedc8ebc90aec46a GCut drawing
layer 11/0 67f95b0d380b446852316fd05c9638b60947dda80b4b7cd95e1a5dc6e1394035 Active drawing
layer 12/0 c63a50a09f6b72db2faede9f14b3b4bbec453daa93b37259dcf73c65a3350921 Nselect drawing
layer 13/0 56ba62fca021ba88050d4288455731c2bff343d7e9813b4b49f0c7581333a0d5 Pselect drawing
layer 16/0 f4eb1badd2feb3438b5b3fbc8976e54561a8921b0e4058d72b1ca508ec7d81b4 LIG drawing
layer 17/0 e13e86b55d653cdc52de79f0abfc8133c4a801fb6653fc7b1e81306759b260d3 LISD drawing
layer 88/0 14bcf30b234d713f0eb5e9f328880bf670176cc96fb3f3ce097ceef653a6e704 SDT drawing
layer 97/0 4c32c565b63fa954dd62e5c6b8b99fd5e8a6cd765840c4594a7198972551f09e SLVT drawing
layer 98/0 7f0d66d2624ccc4aa5363a5bfaaa250cde34f84b881783efb4b10b88aea2a987 LVT drawing
layer 100/0 7357d4e361f66c96f2620687ce53aa0c0397a9fc3c4daf156f62f3cad99f9f5a BOUNDARY
layer 235/0 142b8ca1aba2e19f87f4a5a98208c4f201b1f03c0b739e6d7621a497d2cbd3d6 DIEAREA
