# base_digest.py: placement and base layers of sugarbird_axe
components 197752 ddb1e87a28adc0265452a8612d2e6735ab7f3569a2495419912dc1bac06b70a5
block 0 a20f772b2e72
block 1 4bc20d6ecdf9
block 2 6151d0b00269
block 3 3d0347109111
block 4 454ca4c9ff84
block 5 959b11dccc03
block 6 e14287fed63c
block 7 cf9006c8e1cc
block 8 a20b16b3ebdd
block 9 a17cae820c42
block 10 b659ff0b69c5
block 11 befd43ac194c
block 12 2ed7f082bb79
block 13 cdb3812233e6
block 14 6a0ee7110a8a
block 15 23223e6fc852
block 16 f3eac706a6be
block 17 c4a6de02bc20
block 18 b6ce5ab6fa7f
block 19 e9d5609c1b79
block 20 f91a4e4e987c
block 21 990df1006b1a
block 22 c866ce359ab4
block 23 9dcb6ac97ce4
block 24 46e5a1dc1000
block 25 6f31aeefa809
block 26 ed3960e50e22
block 27 96188628d754
block 28 6ec8ca8330ac
block 29 b265a3924fb5
block 30 0a93d36960c1
block 31 2ebbd031f75e
block 32 100b043c1958
block 33 306d1648193c
block 34 5fbd275c228c
block 35 c7d2f5602f3e
block 36 9d907ab19561
block 37 d4ac0943e4cd
block 38 b0798245f5c6
block 39 79828d63c90c
block 40 94253848fea2
block 41 2030861eaa1d
block 42 d3e6253dbd5b
block 43 1bd441176e60
block 44 cf50dba32ede
block 45 d318d4d94bb8
block 46 5643f9a5e23e
block 47 bb8f0231d7b0
block 48 4dc005c66cbe
block 49 5657a1fca577
block 50 ccc33821fe5e
block 51 3cd0c8822df2
block 52 f234897922ad
block 53 c194e67ea10e
block 54 3191dbc3c8a2
block 55 ef0bb5cc9077
block 56 bb8dd6835087
block 57 7c07cff13985
block 58 ce538c36923d
block 59 62ecdd6e571a
block 60 8897878b7927
block 61 6320eb26cc3e
block 62 78b94f6e99e1
block 63 81bda7c539dd
block 64 df5064f16294
block 65 7528da60698a
block 66 a1f3ffc82820
block 67 b45011a5e966
block 68 ea2b4b62a2b5
block 69 0dc789f85288
block 70 abea65dbff00
block 71 bef5fb63bd04
block 72 cc389859ce6c
block 73 e49d6915910a
block 74 76026704223a
block 75 ee1fcbbb9421
block 76 3f6aa01cd57e
block 77 b6d3d15d0c76
block 78 31c6bea9adca
block 79 f9b088b37e61
block 80 ce378825d4dd
block 81 886ba786c2b7
block 82 d34f28244246
block 83 7ac322d3f0e3
block 84 2d2497eeea13
block 85 0d92e368468a
block 86 fcf60e26acb7
block 87 8c4edd5666e8
block 88 aea8c19830ae
block 89 6f2699059e02
block 90 45f46cbe77f6
block 91 b145958a985b
block 92 8bdaa4aba3fb
block 93 50455d92196f
block 94 edcc042dc18f
block 95 e1e5eed5bfd2
block 96 660c42343781
block 97 91ae1d8e5a5c
block 98 93b0b435ea4d
block 99 610a9ca0ef53
block 100 59eecb6cf0ac
block 101 0196397bf10f
block 102 b0864862177d
block 103 d8f5bba45026
block 104 8abd502da473
block 105 18323843e343
block 106 f77e0395e384
block 107 42524cdc3931
block 108 84955c73ae9c
block 109 a1a1bcdceee8
block 110 60d3b3c03a85
block 111 9058ff6528f1
block 112 a5c54d416acf
block 113 5e00df9a03a7
block 114 8eedb3d8841f
block 115 620d2bc6c5c2
block 116 9e0c5531e9cc
block 117 965807f66d4c
block 118 56c98f445b3d
block 119 adcd8c224fd1
block 120 8cb75310001d
block 121 4404409b1716
block 122 31545a95aafd
block 123 9c8d430ee4d8
block 124 d8455bcafc0a
block 125 35c0c1379570
block 126 fb59235d22cf
block 127 501a192ac27b
block 128 bbc31cd5a65f
block 129 a10123f5ef0b
block 130 0535be8c65fd
block 131 14901b74a3a6
block 132 2f292cbc53f4
block 133 1cc2eefb017a
block 134 ed6df696601f
block 135 4e428df5af74
block 136 86fca635df06
block 137 3ab4fcfdfec6
block 138 04299392a009
block 139 9085085477ae
block 140 ebbf2b119935
block 141 837950dda35c
block 142 105564dd3516
block 143 a350f3f680ad
block 144 9ac148aff7f9
block 145 02703b6470f4
block 146 a43c9800d94f
block 147 159eff8ddbda
block 148 b2f2ed575e02
block 149 eb3dde052aaa
block 150 29f62dbebce0
block 151 d0ae047164ad
block 152 53dc71aae6c0
block 153 e9eafc1fbb32
block 154 e386ada0accd
block 155 ace52fb8885a
block 156 926058639ec9
block 157 30f77fad42f3
block 158 7bf9c04901e1
block 159 b9c33449497a
block 160 80f66b289144
block 161 70829ba7c147
block 162 0d43625af5bf
block 163 28294d75ee33
block 164 ea17b8564863
block 165 6087300100f0
block 166 c2ff3cd982f2
block 167 9cdb8ce8a200
block 168 4250cac3cbfa
block 169 5ba89341a83b
block 170 4bee5c443e74
block 171 e58a81721279
block 172 16bf827acc9b
block 173 e4eefa3b50cf
block 174 22e0b2c3a293
block 175 8d79a0a69624
block 176 e545a5df5b0b
block 177 ec0db765c257
block 178 3c011801f658
block 179 36a7b32bc35c
block 180 e9c2c1f79886
block 181 56e6c92da553
block 182 cf3f15845a69
block 183 af07608c344b
block 184 1180796d7a3b
block 185 c853c98b6b3f
block 186 e6d698ae7f58
block 187 382ff5707aa6
block 188 0ba9a9384313
block 189 da159d379a19
block 190 c366af3d50dc
block 191 922769bd35ee
block 192 44dde8df2c29
block 193 1eecbfc80c7e
block 194 189fb9be8d23
block 195 5a84b0560ac2
block 196 8bd92d942473
block 197 b9963c51f4d1
layer 1/0 a6a04512df6adeae1eb339cec5525374240f4b001effe814a06a9a565e25624a well drawing
layer 1/251 6636755c00511c5c6bc9c6ed8464ca8726d5160f77e6657cde7a56e524be8ca3 well pin
layer 2/0 9303bebf678055f706758554675fa5ce485447b7ab537d7a8bd146502d235867 fin drawing
layer 3/251 53a53879d6c6308abb3c08268bf5ebb05db19d9081d959f337cd6922f393768c P_SUB pin
layer 7/0 d514477c871df763de8f85446d62d8f2acbdf9dff1af50ca6a833d6a7caf2cb8 GATE
layer 10/0 23c53c2a993ba8dc1b787beeabbed41ca6b8aa82640296ba9219944cf31c48be GCut drawing
layer 11/0 0352de2819ed46ef0f323318de7c88200c0a55938484cb018d9131d27be4b7e7 Active drawing
layer 12/0 f77392b1c6eb1124c83050693f002066de3b66312536d28ef99ed61524eb56ab Nselect drawing
layer 13/0 a8ea921252e70a0a8817ae94843d9534392a7e1b73f689376a6b781432702ae4 Pselect drawing
layer 16/0 47008d314eaf05cfbb08df213afacd975f861010ccb60ff6883972b5767cc217 LIG drawing
layer 17/0 25a56d2246b35ab715d64713a1a1febffdbd23a88b2ee8465d50ed3a81f19b09 LISD drawing
layer 88/0 2f3e427e15850bbe460c2bfe4941f6a70ef326b94e8b13a0d0895304e7e9f8c7 SDT drawing
layer 97/0 e491f31e62623ede6803c243d38eb1e61f2005b15e2faeded8e136d8410b9771 SLVT drawing
layer 98/0 aff429ad5a1ee7194f936e2b5c829f0f4db3fe58d841cf82d3bfc32a3a23c478 LVT drawing
layer 100/0 cb0f09c96c5acf1e6c52eb13fab0bcb8cb92f36c189dca0dfbb8cac7a4c42197 BOUNDARY
layer 235/0 142b8ca1aba2e19f87f4a5a98208c4f201b1f03c0b739e6d7621a497d2cbd3d6 DIEAREA
