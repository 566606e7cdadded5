# base_digest.py: placement and base layers of sugarbird_axe
components 196581 3751b55370966460c66e1fceca0115a105d3d867cf3f972a2ffa128a951f2402
block 0 2334f8ca51c0
block 1 cc9e91d0685e
block 2 7d65ef23fd67
block 3 d50604c706b2
block 4 6955ab788933
block 5 1f6e44de3774
block 6 1315f7a789b3
block 7 4ac965ba0dcc
block 8 2a7005e07845
block 9 8f1addc58d4c
block 10 865dabeeb11e
block 11 9464777a1da2
block 12 38e58dba94a1
block 13 3339a4fa91a7
block 14 68b8b98a1a37
block 15 01a4eec262d1
block 16 3a0407333aea
block 17 1003651eec7b
block 18 35289d1364b5
block 19 e41e7d922f41
block 20 c6b04bf15db5
block 21 17dfa1bb2215
block 22 5d16a9121f5a
block 23 e0759f603d4c
block 24 ab68f2f90434
block 25 4d23a94e9cf9
block 26 4f57f288bba5
block 27 a08566982b73
block 28 f54cfabdcce6
block 29 f428d8014870
block 30 9b4c53d14a1b
block 31 bcc3745f52a2
block 32 a32fb9a331d8
block 33 14a887db139c
block 34 1baff899f659
block 35 dab6b4dad7c9
block 36 c13fe1715522
block 37 b0a94803f0e7
block 38 87a76949143c
block 39 b4142ab26971
block 40 85422433868c
block 41 7a1ff2c4b632
block 42 7353d290bdeb
block 43 791f95f476df
block 44 06b9049a0e96
block 45 23f78acf0fe3
block 46 1a07ed21fb86
block 47 0782a21d7d8e
block 48 05d15e3e92db
block 49 c725510901a7
block 50 701cb5abc2d7
block 51 d898a984e638
block 52 5980123710e5
block 53 c71c7fc5777f
block 54 169077bc45ad
block 55 d7515c769bc3
block 56 55e2b0fe1ea0
block 57 5b16b48fa7f3
block 58 2df9adca7f27
block 59 849ed97bc621
block 60 04a0c1db9f0b
block 61 94eb53b5e739
block 62 9a502b1f41b1
block 63 311756c5c36a
block 64 6c4611755d1e
block 65 28005da5bda9
block 66 d98d91e6389c
block 67 a1714f3a5c61
block 68 b543a43060e2
block 69 9e27b281fe5e
block 70 edb30c84b0fd
block 71 1b2e4640e777
block 72 b1b80d704443
block 73 1311b7a0fb7f
block 74 5dd67d9c90ba
block 75 ef89151491f1
block 76 32a71d0a807a
block 77 516e7211de63
block 78 9503054f9533
block 79 846040557d82
block 80 03507abb9eff
block 81 c7ce59dc9a66
block 82 2887cef3f12e
block 83 4eddc245ef6c
block 84 ac1b26d2b56b
block 85 b9fd9975319d
block 86 19d401daebb4
block 87 8b2fb15642ed
block 88 928829ca3b26
block 89 586b56a9e051
block 90 a1949b500c41
block 91 bcd74de1ff73
block 92 6071db69f5eb
block 93 208dccd1d878
block 94 6977a5e117a6
block 95 1bc5a2eff662
block 96 1bb933fe4172
block 97 8cbe32b04ee7
block 98 e1a4eaabb6f2
block 99 5bbf325e3d21
block 100 675b19599e86
block 101 f083829083d2
block 102 74d7740978db
block 103 81e76fc141cd
block 104 7db62d00fb4f
block 105 d635e545aecf
block 106 09166184d552
block 107 4a9cb7aa1839
block 108 71c3f98acd2d
block 109 66f3b1600922
block 110 75910e928893
block 111 c618742e4a7e
block 112 119e5996c051
block 113 1c1ce8a54e2a
block 114 caa424540b1d
block 115 d4f54fbcb58a
block 116 381aefc005f5
block 117 9394364fb059
block 118 497f80167d54
block 119 bf2aa19206e6
block 120 72c704a90f63
block 121 a731518f9521
block 122 19e034b95a4f
block 123 a5e82e14cec4
block 124 174c6e90e1f7
block 125 ba7f71301f98
block 126 9cdec0351868
block 127 16e62fdfeed8
block 128 6783f6d3cc68
block 129 4a16bc2c0a6f
block 130 8900878fbf12
block 131 0982525b70de
block 132 8c9df90b57cd
block 133 f78031204de3
block 134 948f22286557
block 135 314680472940
block 136 8cf2f8cc7217
block 137 c431fc564752
block 138 0844b58981f3
block 139 4e3447cf06ab
block 140 3def01f4014d
block 141 3fff2f3b4479
block 142 3267584c5ed3
block 143 6c73cf744bfb
block 144 e0d5c8e0c9d7
block 145 d0f4b5eedfa9
block 146 0ce68e8a50a4
block 147 3e789b76c66c
block 148 27900b1e1c5e
block 149 0d8df3be3ead
block 150 d85da4161696
block 151 0ac1a3d62e6c
block 152 1fde711ec79c
block 153 dfadb69509ad
block 154 94caecef5753
block 155 e6ce4c28caf1
block 156 6478f5b4d86e
block 157 9b5fe9ab4663
block 158 615918691e85
block 159 fb3ddce4c300
block 160 f512509ce518
block 161 2c9d772af1d3
block 162 3b36006912d6
block 163 7fe8c41b43ed
block 164 441d8a09aacf
block 165 acb42232b5fb
block 166 cc415649c68b
block 167 4383ed6f5b1b
block 168 3a8ab467d3d5
block 169 474b8af496f4
block 170 39a54c948a8d
block 171 aa7ce5914aad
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
layer 1/0 c3ca3a9935b4f95e7d128de46d91b8529f0f297e821e43fe3364e9e838023d14 well drawing
layer 1/251 efbfc6f3af5d2566bf48510950b9a916ca2d6d90c840ccc934479e4e7197b647 well pin
layer 2/0 2985bdf0f302d0ca79b07368aea67e9b6045d1e2ebdb25dc13b3f6281bbb7642 fin drawing
layer 3/251 ace74ce10848858390fb9d6ec493ddfbc949ff77fc1eff8ed0499c79a418ea49 P_SUB pin
layer 7/0 4bf6c7aaee82ed547c031f4a94949d998fbeca45cd38ed7cdac902bb716512f9 GATE
layer 10/0 921042cf12f0220d299783ee242348f4a430ad3a88b537c0be4567c8e232ccd7 GCut drawing
layer 11/0 7f52e6d260969079d6df701d90bd7ea9573e3450fb59337912afbd07a69b227d Active drawing
layer 12/0 22c7b8b5298d55c633c66a9cf3e08d5581810311e216447e37ba417bb1c47c48 Nselect drawing
layer 13/0 b4f3d8f7390b6d68a9d961eefb8c1a5dbddd41e1637d8c785003dfcb5e32cba6 Pselect drawing
layer 16/0 db4bf4a011bca124f5a729ad03f307d9f07c6cca2d5ee00200ae2046ce752961 LIG drawing
layer 17/0 d875aac890874b38c3e035993de11c38e3f6385fd92fa1ff35f554e8f756f635 LISD drawing
layer 88/0 32e2f9d105e0a0b94cabd89753a94e466e657b8354c7303a4519cddddba7ad31 SDT drawing
layer 97/0 59d29c7ebe9decd9d501392f21a18912021b6091aea8c1cea0d0496dbd1886d8 SLVT drawing
layer 98/0 c3f14b089c52cdd6b0dbfcbd590541375622664fa7d1bca210dace930757a6d7 LVT drawing
layer 100/0 86e8246f2c427f6d85b06ef02782a278f8da783afc81bfe8962a3ad5e0f7fbb5 BOUNDARY
layer 235/0 142b8ca1aba2e19f87f4a5a98208c4f201b1f03c0b739e6d7621a497d2cbd3d6 DIEAREA
