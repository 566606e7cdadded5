# base_digest.py: placement and base layers of sugarbird_axe
components 198942 c742893b93662b3c75cd99682981b6b78e6b101aa27387a15cddb746fc5bde09
block 0 efa5721165b2
block 1 8ff322cd2823
block 2 96afb0d9dfd4
block 3 094a2eacfb91
block 4 df3c714d2d06
block 5 00959e38aadc
block 6 6c3264c089ff
block 7 db62e65434ed
block 8 0b59ba5c77f9
block 9 3ee6e5799659
block 10 e2c82c353bfc
block 11 454c898bc28b
block 12 16117256dac9
block 13 45e02f59ca3b
block 14 89ec88a5736a
block 15 761cd867028c
block 16 177c5bb75c43
block 17 90cbe4a5c0ae
block 18 8eb5ce54ad2f
block 19 5c7b79d0da43
block 20 da6c53185597
block 21 49d8790081b9
block 22 606da9920de4
block 23 4966db5c0e84
block 24 352c497c817e
block 25 c2e68779bb7e
block 26 3c35a9d94d80
block 27 f2452d7bc5e6
block 28 498905b76863
block 29 864a19fc45b1
block 30 66aa1c8404aa
block 31 bd8ea102ce97
block 32 442ae4405683
block 33 c367ce40d3b1
block 34 f3af38098bcd
block 35 611db79e6db2
block 36 cbda1076f683
block 37 1a0baec0baf5
block 38 78f2c148e832
block 39 2fa27785de22
block 40 c49e754859f3
block 41 4e8f355bacd7
block 42 a5134b772977
block 43 20573c58a45e
block 44 b2cfc4ad2de0
block 45 2af53e231012
block 46 b5d3018176c8
block 47 8fd4e278efad
block 48 23724e9c8afa
block 49 ed9212a5273c
block 50 76abaa7f61ec
block 51 fdac76578eb7
block 52 efec345567ca
block 53 459317e499e0
block 54 efdfc4833790
block 55 a5f8edfd7f96
block 56 7ca3b42c2d3f
block 57 d889ba23340a
block 58 4b62ef6b523b
block 59 707056ecd785
block 60 e7c857707086
block 61 6f95b774e4c3
block 62 cb6bd0729203
block 63 dd20fa404b47
block 64 f806386c19ad
block 65 9ed4ba9a2290
block 66 cea2f77bc890
block 67 87807376c19a
block 68 48591c496c0d
block 69 5aef6a5c6664
block 70 a8e9e7f45b57
block 71 5846b88a1497
block 72 c5a7f7e725ff
block 73 068f063bf4a4
block 74 faa19e67a1ed
block 75 db182b7b6b04
block 76 42835788fadc
block 77 7202dddc17a6
block 78 a46888d290f9
block 79 cbc5b256a92e
block 80 5755406322dc
block 81 e05e895d7d04
block 82 c7755e61c9be
block 83 6f566af10458
block 84 d0aca4018ff7
block 85 41c83fc4fb13
block 86 7f128f3107bb
block 87 8849804d58bb
block 88 592920f2fc59
block 89 400584365102
block 90 5ae293f45c1f
block 91 613ebba3b71f
block 92 d8df23555cc2
block 93 fa011620b0bd
block 94 343aec68e850
block 95 9e20d434ebb1
block 96 f1d304f0dd5e
block 97 4a9166faeabb
block 98 9796f30d12fe
block 99 ebe10144dd1e
block 100 c505127eedc4
block 101 d308599af06b
block 102 bb7aa55a5a72
block 103 775e6f1bb322
block 104 66f9750f50e8
block 105 68004f74f561
block 106 aaa9c4adf9b8
block 107 ae8a0944613b
block 108 b52019cdaa42
block 109 1dd104b84a9a
block 110 b94d14065c8e
block 111 66149f812eb1
block 112 1fa531208630
block 113 8d7623aad45b
block 114 91cb73fc8176
block 115 f1056f59d53f
block 116 97229240072f
block 117 1f7e7bc9bd2f
block 118 a9adec7024d4
block 119 d6e0a681f785
block 120 33edb43e23f3
block 121 3aa3ed665e02
block 122 7e5357d93f61
block 123 d2fbf5cd19ba
block 124 ea6557d74b5a
block 125 54d0aae5279f
block 126 f4d9c0c95967
block 127 c84683027d7e
block 128 35de6aa941b1
block 129 d69ce94442ca
block 130 fcb4afb5ecf7
block 131 18db0e5ed665
block 132 8c831b0f571f
block 133 77d2b29e0645
block 134 da743873f0d4
block 135 c36b38271520
block 136 055aa38ef92b
block 137 54b5b8eaa42b
block 138 9b61f3a359cc
block 139 6b74a204ba7d
block 140 946fe398896e
block 141 880bc5578da3
block 142 1de034c8fdc2
block 143 5f99d51699bc
block 144 d05a3390e79d
block 145 fd2b929f68da
block 146 a0a6829b1f18
block 147 1b6222886bdf
block 148 ea2350d80912
block 149 e79205152538
block 150 810fa622e40c
block 151 35a964bb602c
block 152 3ae23529b775
block 153 8cac40a83b2d
block 154 6fb84b44fccb
block 155 8061ff91fd74
block 156 396ec9ebfc1b
block 157 88919486813c
block 158 d7d4712c0e4b
block 159 de2e112c3984
block 160 31a4a784ec16
block 161 d505bcb36718
block 162 2c05dcffed72
block 163 e9891efa913a
block 164 f8626d756650
block 165 6c033b32bf11
block 166 6e3473c1584c
block 167 4e1e3ea33c53
block 168 934fa9e7b6f4
block 169 992cc5b70148
block 170 4ca8873672ed
block 171 b0a633320a4c
block 172 33708f9430f7
block 173 9d75f518c482
block 174 9312c4418bf2
block 175 be188f8954d9
block 176 45f3e971d872
block 177 bd5d17766eb5
block 178 566ff530bb25
block 179 dce5270bd1a7
block 180 24e78ec0e400
block 181 8ab209160c25
block 182 76588b14ad1c
block 183 f783bc7cfe41
block 184 e77334e7b54b
block 185 8aa32b721bcd
block 186 60749be5d40f
block 187 128bf5583582
block 188 b623666c21e9
block 189 ee16454e88c7
block 190 995a03e2052c
block 191 961aca14b972
block 192 9c8499a0727b
block 193 dc070acf718c
block 194 6b460060618b
block 195 7a2d6a3ec556
block 196 6cfc59994cb2
block 197 79bf4c8a8c5d
block 198 4aa127d0cc57
layer 1/0 f27945b8db410a2acf44ee95c6ddc58ccba07ee916c08d70f788af887a0bd54f well drawing
layer 1/251 5fc5ac887552e5cfdd4fa4dc8fcb3877f64139806cfc5d7d3d361dac5f5191a0 well pin
layer 2/0 96cfb9fbec88d25af81e82ff4552ef722a45b60545ea34e8a2e75dc5314057c8 fin drawing
layer 3/251 c642f16927f2dd005fcf61a366ac2d94aa1cee0277c4fc667bfebd5df1956738 P_SUB pin
layer 7/0 2497bf07959163be78f188ad921ede455dde71c0d451e329cb78c92836d82347 GATE
layer 10/0 8ae0d0cee53d7499fa63b6e5a36fcba206d6650c63dd81a15e4f1ff2be04a33d GCut drawing
layer 11/0 027b791ee54e5c8ea139a100366715297a3fa349530e54d5bb20b37e15caa5b1 Active drawing
layer 12/0 0887e10b9bde713e9f58a9993a646f80c2bbfbe183be5549609e6934d046d914 Nselect drawing
layer 13/0 19bf53e7059196f423d0ed769ce33f57135eb9e4c68b39cc4063751a93ba9973 Pselect drawing
layer 16/0 f66bc67d4d29044158add53f0a3538834bd021084512f37560c253224c93df80 LIG drawing
layer 17/0 e64daf297438c190cefa3a787749841ba97e8ad95f4c6c4d9d14ecab90494dc9 LISD drawing
layer 88/0 0fe367076f8ce1bf51ec78c136e015dfeb448a66e6235b5243318ad04e163b2a SDT drawing
layer 97/0 3368447bf21cf8505a81d4c45aaddf87a8cc9625ac530c268cde913fdc63388f SLVT drawing
layer 98/0 9d458d0c9a4be3e7531b9c18f706d87f6d9f7127e74d81048151324de512fb3a LVT drawing
layer 100/0 1a334869ab39d6fe7cfbcd2d8befcaf935b9385f7dc1f2337b8465149c26806b BOUNDARY
layer 235/0 142b8ca1aba2e19f87f4a5a98208c4f201b1f03c0b739e6d7621a497d2cbd3d6 DIEAREA
