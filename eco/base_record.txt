# Written by scripts/base_layers.py record from the released base revision.
base_commit f7dcb7d9a7e90e5e9970be9541237830dd8d9888
components 120337 fbe71756d4aba09e64f80bcd36ecd71c88ab1b453ebe626746c80bcc54d6f3b7
master sky130_fd_sc_hd__a2111oi_2 5 4ac1b95de3222f3b040361163cb73d656fbc72982c07d5611208ad3e2330c2b0
master sky130_fd_sc_hd__a2111oi_4 2 03bd2a6c49f83cd51664b3b1ed20268d5263f207d0250d5675f29391cb4070f0
master sky130_fd_sc_hd__a211o_1 10 f732c42b0025122a54732e47740e165fde724b568162ff7740521ca474c363d4
master sky130_fd_sc_hd__a211oi_1 53 292495c3dc32f8efc91790c02f4bef8848c4fb34637621debfb1ee0edbc704e6
master sky130_fd_sc_hd__a211oi_2 5 4468ecc05814316433170f99b2054499fb46de66741396bc64c92f7e9a5c0774
master sky130_fd_sc_hd__a21bo_1 5 aa0fd72370c4f4cb09a945eb6153e0e45086a33a54565d407c4afbede06bd540
master sky130_fd_sc_hd__a21boi_0 19 41a589fcb1fecca9731a1cc298c88a18e7551f66a3483f645408799ab697f394
master sky130_fd_sc_hd__a21boi_1 32 32aede12acbceaecb7190c9b39436c98233e7507a61077e68b2abeee71fc2d1c
master sky130_fd_sc_hd__a21o_1 72 e4d93b6b7ef18a9332f2c71b1bb0d97ff042f0b708332647b8b0e52f26c8d7e2
master sky130_fd_sc_hd__a21o_2 4 18b6c7e86aaf6d29f08081545887f523f596ba7537aa5f68fe3a13a79f585f47
master sky130_fd_sc_hd__a21o_4 2 a29548ce7d49175019274febed80cc972273cf2f9dd7d5950cd7e8cc5be8c93e
master sky130_fd_sc_hd__a21oi_1 703 1adf7e623419d58020083ad775f2970a43e8e9843d385a4c64e5ffd54c3ce1f8
master sky130_fd_sc_hd__a21oi_2 65 3967cb24b1ed9ade319842f6c2e6d6cc1f94f25ccc569580100591a4d32a9fe7
master sky130_fd_sc_hd__a21oi_4 1 23c38e5d7bd4e20a54c28ff053779f2e7f116c318fcdeb82a0408a040862f5b9
master sky130_fd_sc_hd__a221o_1 210 f5760370fdca3ca4824a32b045469c76c9b64ce4ef0bc9702c3c76abbcef4dae
master sky130_fd_sc_hd__a221o_2 35 babc1fce59ab36276f7208027aa9dd4c494ff0bfdb8a281cbd40843f7dd2037e
master sky130_fd_sc_hd__a221o_4 3 a50130538cf731318c2599a6999df07c9e638aa8e19743198a98b70ff5bd44bf
master sky130_fd_sc_hd__a221oi_1 638 15130ee73a36b208cbaecbf1ca80cd7741257faeb93374d948c9d37cea0484f0
master sky130_fd_sc_hd__a221oi_2 87 0e8ea12fbb1aafe0660c667e0d6226f274ee5ea43c58de39cc6ac7e4730115c8
master sky130_fd_sc_hd__a221oi_4 1 c3c9ff9910a3ff22bdcfe546e0e06fba9d3002cfb0df2b13060823ed8dc6e25a
master sky130_fd_sc_hd__a222oi_1 49 5b5fda575fc96806faad8b06f3817ee6c8d6423c072f4662ce5f3c6245839b88
master sky130_fd_sc_hd__a22o_1 5112 00cc3b939dac9331ee738362b2b5b554e1c87b0ac68fb86397a37efd167beed3
master sky130_fd_sc_hd__a22o_2 120 18022a570ebc196f1ce860747f4900f4bee4b305ba55297622d36de999f1c3bc
master sky130_fd_sc_hd__a22o_4 10 a3100b126ae078bdce027ff93a59389841dbf45ed54d01d0bf82e21cd63c2b44
master sky130_fd_sc_hd__a22oi_1 899 516a1dbf4d24ac71642324512a99b039268d7c62f0474068c41bf914aa8e85e6
master sky130_fd_sc_hd__a22oi_2 78 890282403f0bb0284d24b003d505bb671a8d4a5e2ef8afb05efb9f6fc60daea9
master sky130_fd_sc_hd__a22oi_4 3 9b60c76aa4396eb9fe4028bb3523d5173c370265d310c48d0f87df62a1571c27
master sky130_fd_sc_hd__a2bb2o_1 29 072a2bf978b6836196185ce6fcb98a2d4dec0b74cdb1b8e33f81396648cc015a
master sky130_fd_sc_hd__a2bb2o_2 5 1dcf5058311ec60a06b6290cb6a10c4bc03dd439e87c119a00f7710661a33e01
master sky130_fd_sc_hd__a2bb2o_4 2 a9d24e4bf767bad98b1b93ade778d1a1ee79550a400d6b732ef5ec908c3ac492
master sky130_fd_sc_hd__a2bb2oi_1 57 e7574a13a0ff08d2cea33ddc37daa570aee1e1550c10775949c8b45b9f21cbe9
master sky130_fd_sc_hd__a311o_1 5 e0eb5cc248001864e516c62b5ebf504a08d5001a8557b8000defa4b76031791a
master sky130_fd_sc_hd__a31o_1 4 5629991e424370151fc7f460232aad72a9d82a119d710ac86638d0d73191400e
master sky130_fd_sc_hd__a31o_2 1 513c310b4b1f792aa100a4c2ef0c765539d022d3b9c512573c6865783c477370
master sky130_fd_sc_hd__a31oi_1 36 b9f87b522811c26138634b8d8190f66b0dcf20731da67c1ddb548309ffcbb383
master sky130_fd_sc_hd__a31oi_2 2 6c60e6f60fe41dfa536172bd4e57960c76a9017cc5593a656833480ebfe12896
master sky130_fd_sc_hd__a32o_1 289 7871b9eb8a509084b0b75edd5a044ee4855e6b6dd7d68a8b1d4a040a78e541c2
master sky130_fd_sc_hd__a32o_2 1 cd9de78b1f50285e4940c1b74120e0ac3a2268b08a758d06ea6e27774feaa261
master sky130_fd_sc_hd__a32oi_1 1 cbb20f531421bfe09d189136c78bb0b1cd6a17104c6f4fb5a502c5a85a996271
master sky130_fd_sc_hd__a41oi_1 1 f4c10c47e2d2e1648f3717d9f488494bcd8d8e405bf5b0211ebbd0d3d1084422
master sky130_fd_sc_hd__and2_1 294 3573115a65902ca7b176e95b3c9b8ee3c1237e8e159025582688acc35c1345b4
master sky130_fd_sc_hd__and2_2 37 61b56f4c741624a9fb5b2b14013435a1ae8d5e6e69786e44501dd26b3ccf1282
master sky130_fd_sc_hd__and2_4 46 9c0b169720a102fa15bd1c627da4dd69cc7055b0ee93935557fe9a17e5f51667
master sky130_fd_sc_hd__and2b_1 1 a703572058ed166f36d9c55318b01f1ec6d1a7bae165dcdde0f7baf7a371f683
master sky130_fd_sc_hd__and2b_2 2 a0505236660c0439b1a3a80d7b2c21440ae53cad552cac6c863e5a1cb6e4e88c
master sky130_fd_sc_hd__and2b_4 2 046b0a8a7cb3ad5715a161eeb7794442e0b35ec908c5dd0b385282e54ded119e
master sky130_fd_sc_hd__and3_1 23 762f489ce64867b3788a5d19c06d71a7ec291edb44dbe0572e1d5c7bdbcd85b8
master sky130_fd_sc_hd__and3_2 5 6515e00dc9b91546f4d0ebff5ab34c974512982796d08e5da2b4b22a8582d620
master sky130_fd_sc_hd__and3_4 1 35177713fdff5e2f95b46ce9ef47e09409b458c4d66d3e94bcda469d3edae952
master sky130_fd_sc_hd__and4_1 7 2953f44195de472b96253f4cad71213bf31a863a0e4ac37f75e5a9b1c926db39
master sky130_fd_sc_hd__and4_4 1 967d09d28171e3da09d77718a8b51721ced86a34d04c6a79b1b47d8b68ddc822
master sky130_fd_sc_hd__and4b_1 2 f413daa80a6d3a16221f529fa5009b84b773888101f77951f45a921db58ce865
master sky130_fd_sc_hd__buf_1 2682 20b8cb1b3a1a6dc98efdcfad47f190713e9033fe7f6451dce2514cb3ba044e27
master sky130_fd_sc_hd__buf_12 16 a9d490f7b08946f9c477d37beb505a75a9f66dfe93e00fa996c0652eafb123f7
master sky130_fd_sc_hd__buf_16 1 2579379a3fde353ec20b2bfe3dc1776edd5cef1fe5c40fad5a5d6c6c6ced0b90
master sky130_fd_sc_hd__buf_2 2527 a7618ff7625a47adbfc54c7ed4467b3ebde3bfb9e138ffe5550b79bce1f5b69f
master sky130_fd_sc_hd__buf_4 1407 d0bb32f4c74ab71d7cf67ef25be7de4b9ce6c3fbab088b71e28532d27a3c5d94
master sky130_fd_sc_hd__buf_6 487 2e15d3526b96a345b7c2fb13429915e02ae1575eadf499f35ac661261f5715e7
master sky130_fd_sc_hd__buf_8 18 ef528fd5a55b89fb6e9ff50d64bb39abd143705ffe151b5664d6da04804aea50
master sky130_fd_sc_hd__bufbuf_16 1 b1c1b1ce88010fcb95adeea4234a3085b9ad5f2717c3efdef638e7988764d566
master sky130_fd_sc_hd__bufinv_8 4 6050fb234c98e54d3868346df92293c4f9993c331ee4fb3919afd9477595b62c
master sky130_fd_sc_hd__clkbuf_1 495 6238e8cbcfc7542c5640cd7e0931153718d509a3a83669937fcf2cba61950189
master sky130_fd_sc_hd__clkbuf_16 244 9f365c53b180aa2156885756e25e644b7404e1a7773469a8735361f07debfb80
master sky130_fd_sc_hd__clkbuf_2 98 169894715a16005497003fb8f832721bc882aee7c4cd7b214d64ffd6b74c83e3
master sky130_fd_sc_hd__clkbuf_4 411 190f70122cb43c316d25e5e016ee8ac38e30bcccf41d22e352661e8bc1a5f258
master sky130_fd_sc_hd__clkbuf_8 179 99fa2950e9e44565db3e2fb717b806fa1857c76dde887fc9e9948fce93061b9f
master sky130_fd_sc_hd__clkdlybuf4s15_1 7 9c884585b6034c73cfdf1e2c8fd772342678b27b0425573e9f2f5c95990f9bdd
master sky130_fd_sc_hd__clkdlybuf4s15_2 7 09ea34c0373413db3cb0b51d5185729f877f5f77ad3f886dc82b5d6e08779ee6
master sky130_fd_sc_hd__clkdlybuf4s18_1 56 689cba53b6df40b749fb7f57be987ba28afa54a29de113421b0a90af298ebee8
master sky130_fd_sc_hd__clkdlybuf4s18_2 20 6cbd01f6bdf04da7cfac2076572cf06bacb412a9a106d0b7ce8cbb8e809f53d4
master sky130_fd_sc_hd__clkdlybuf4s25_1 1 1baf11137e45ec3f772a95e5e0f3c1dc382af69527b2eb1c8b5589dd7fba201c
master sky130_fd_sc_hd__clkdlybuf4s25_2 3 64a86b424b6914aa86d9cc94ec41c224b899fd8d99b5c6d72a1010a2dc069307
master sky130_fd_sc_hd__clkdlybuf4s50_1 146 2631873391171d10f980c8cbaaa3bfd9d31cc88bfbe056820c6a82bc2ce58962
master sky130_fd_sc_hd__clkinv_1 61 efc5a60820d79d30d71c980f135891c60257dae5ab78cc953692f19d7a122799
master sky130_fd_sc_hd__clkinv_2 28 610f971568faf41859e3735cfa45082d78bdb94e01928d7b9cee5191b26d8709
master sky130_fd_sc_hd__clkinv_4 60 1c765bc8cd146393deeac759aa83b70e149a86f61d562e1beb6736d8b72fa5d5
master sky130_fd_sc_hd__clkinv_8 2 359ea08126722277253ac129af09badf22436a9842768237dd05b95caa377009
master sky130_fd_sc_hd__conb_1 471 1440ead07e5b3d7d4a81d3b034a503d964e4d66ce23f9a60447b7d52deefe9f4
master sky130_fd_sc_hd__diode_2 90 34724c23533f67883d92a2872ec6037da64c722b5d1fa78070d9328b14a39542
master sky130_fd_sc_hd__fa_1 533 cd41f6cc04d4c64e2fb1e4b0a6e0004b9540945ba1d7829b3eff04e7fae4273b
master sky130_fd_sc_hd__fa_2 757 d307961048b6010dd18d8a5a23c13df94e435d9bf038a83bc0002610341a6929
master sky130_fd_sc_hd__fill_1 16664 cf76615b9911cc47cd73e50a33492f62083ae8482ae091a5fa62fe0f1cbb3bf4
master sky130_fd_sc_hd__fill_2 14191 ffbf0b65d7445862a2d2d3a62acdbcc8de5add2dc92c8b75207b5c1f04f241fc
master sky130_fd_sc_hd__fill_4 11986 7a1851742e01b07e1ab306ca5f61e8729abde3341d5265e029753ad027da6f67
master sky130_fd_sc_hd__fill_8 20937 dc75486737de90090e994962ae6a8f986dde392c0c9e3052d8245cb18e7e20a9
master sky130_fd_sc_hd__inv_1 3999 49d9046f288cdc410dbe5533d4ec5b41578e8c494eaba53b187dab39794f2d22
master sky130_fd_sc_hd__inv_12 49 4f6efca0e9ea7d48fb6dbc29b561b49eb30dfb201bfbd96493a53cae73659a37
master sky130_fd_sc_hd__inv_16 1 793ecb825313d6c06a663710b1d049490c58ec655acd19f98a52bb1dae4916b0
master sky130_fd_sc_hd__inv_2 2579 d25d980005b8998f9e0b217016d3c11a2f268352fcc05e5f64a4c5258f40d5bd
master sky130_fd_sc_hd__inv_4 1198 06a377a076e9335a4d5fcf06ccb10d72f5fc3077d0eb723d840d10161465ab03
master sky130_fd_sc_hd__inv_6 561 a44885c37e9e923eeae177d38907a08baf9bfb190bf8731d06837a09dd8c6186
master sky130_fd_sc_hd__inv_8 349 6ce6a997310d2035b6977968ebd3c21436556ec275e6cfb55f96e8b07ac8e1c6
master sky130_fd_sc_hd__maj3_1 122 357f079e1ff4b68f2226d286774ad9d0eaf908f481914d3d5ab78dcd611e4cdc
master sky130_fd_sc_hd__maj3_2 28 f28c9c050ee572c214cceb6afb87fa78430807ef3242f4b894517e273a2785e8
master sky130_fd_sc_hd__maj3_4 6 78b141014a7f0049019319ae803636b1ebc5892da5fb1ee1cfc41f1e3b2e1278
master sky130_fd_sc_hd__mux2_1 4 92d3c683cc6091c080853528a13a990f4d5c226ac825f3a09815b6b0a6e398e8
master sky130_fd_sc_hd__nand2_1 1359 7a4acc85eb4a80ecad8eb07d53559306dae6838937d95bda132f042bce9c45c4
master sky130_fd_sc_hd__nand2_2 75 432a88db87639d3b9f61fcd6215dff7ce4cc8dc3466584a8f3c62a277fed5b04
master sky130_fd_sc_hd__nand2_4 10 4c71b66cdf29054f1330b3dadfb99403697d9064ab1e391dc150234aaec322ec
master sky130_fd_sc_hd__nand2_8 2 cb3642d7d3e3f33d3b7a4cc5266841b560ea58949426c1bdac4a0354f63a2e04
master sky130_fd_sc_hd__nand2b_1 141 fbed83b88dc5946529b4ff5c8e556ba73b5f8b0c0a726c3a43aabe8ee692e943
master sky130_fd_sc_hd__nand2b_2 2 a6d09b0fb238479eb4b07bdf1cc16771ded77a08493258962dbe700296f3d0c3
master sky130_fd_sc_hd__nand3_1 284 9780c9809f5236ee69a648776c972e6faf8dc926fb0a37bc3e1ef896b3b5e066
master sky130_fd_sc_hd__nand3_2 5 ac521ff416cb5b6c8120d8ba726042649b6ad9963a8d099110107b00a166ee3b
master sky130_fd_sc_hd__nand3_4 3 74c33ccedc9bf85b224fdbe976f8b756dd48dd6086ed5d47ecba1fea536b61cc
master sky130_fd_sc_hd__nand3b_1 16 5b43245c70149b10a6db7b28306fcbfa1ea650f32beb3e674b1a7ba05b6e8939
master sky130_fd_sc_hd__nand4_1 82 3aa4cf6346d0a6905c81c45513191229677932ecd1f7f78e1936d022994e03be
master sky130_fd_sc_hd__nand4_2 5 9aaf1cca47b641687f17e009aacb07599da2e3cb8d0928fde1e438869f0e13c2
master sky130_fd_sc_hd__nand4b_1 9 4355e95b3e576c1458c7c7212188bf31d6796079fc261798558d3b73dcb7475d
master sky130_fd_sc_hd__nor2_1 786 07ad619a79eab3311e52ddf20c85c30db5d233a11b124e6bdeaa8dc01b6d4660
master sky130_fd_sc_hd__nor2_2 98 dd6b1668122d0b67e5e18f7b4f2c02a3dfb76c8eee423a0b64619270a026a459
master sky130_fd_sc_hd__nor2_4 3 88e54743d10aebafa598594e539f4090fb48cd2edcaf6cbc4577dc91779a0d5f
master sky130_fd_sc_hd__nor2_8 2 770b58d469b504f85b56b20a168a1d72045320a06c18820c5debf4de8012d70c
master sky130_fd_sc_hd__nor2b_1 522 df7e2ec2e4c392eec3d6280d6e1955c6e3f63701ae1a3ac230126e6ff4c836e2
master sky130_fd_sc_hd__nor2b_2 27 8832ee4bd016fe7812e0e2dff35f35d9fbde9f2916786b103999941e97b32cf4
master sky130_fd_sc_hd__nor3_1 177 bc0f88ca2fc326a388a679fa3bb717ef46b6cfa5d57af46eff73f5cc9fbf9d06
master sky130_fd_sc_hd__nor3_2 6 97c512a23c8d2739ab76d3fd049effb768801bcb99bd6939e081abfb7988425f
master sky130_fd_sc_hd__nor3b_1 4 ac40381a73009b1ba46fa9813ada83d0d4fabe053c2620d5178a734c06a6ef8f
master sky130_fd_sc_hd__nor4_1 38 bc526eccc17d2c8a0c6861d43406898285aec2290e3e2ca6a4752532f0bb9194
master sky130_fd_sc_hd__nor4_2 8 25191c1e52fd652a8f094e08a4cb5dea48f1a25c98e7aa06b8383dd7439a9c9d
master sky130_fd_sc_hd__nor4b_1 4 2950b732109d888afdc8c9a0aad633c2520b6444c56206dcd985f5988e097634
master sky130_fd_sc_hd__nor4b_2 5 0d7eeae9110ff3a5b10dbd940683af6146c4871f636bd6f861b869be70506a75
master sky130_fd_sc_hd__nor4bb_1 2 cd95330be14e0f604bc74563e35b3f77bace612775e28f36b5aa6a4ec7f21df1
master sky130_fd_sc_hd__o2111ai_1 2 70d08364344e0d6f139002b5ae75736696674aafccd587aa918c6d3667398448
master sky130_fd_sc_hd__o211a_1 7 b0c6a5ff2c7bdd879b8dfc788ef5f03ad814cf4d6060352ff5e0fdb44cb50349
master sky130_fd_sc_hd__o211ai_1 81 892a2a6c90ef0f5b787c103bece265637bd13cdff01f20622236147fb0f3c534
master sky130_fd_sc_hd__o211ai_2 2 b2ca145c14ecabf5aa50e24822aecbe3380e3ad83046675facc3ec35bc0b6083
master sky130_fd_sc_hd__o21a_1 44 8c312d4380f00a2d43ac3172045c19d0260984a43314b93cc28ba561c95ff445
master sky130_fd_sc_hd__o21a_2 6 0b79ed361a4c591351f4615b307b6826b3c27d521f8eed38e3052cdece2ffa8d
master sky130_fd_sc_hd__o21ai_0 519 45272aa291b2cb75cbe6a1b173613c9aa5320540fcf8a0c10f023f0920d50aee
master sky130_fd_sc_hd__o21ai_1 509 9cd69d604ee1301a2fa0075acacde3f72fc0dc87b2af23564d9556fd991ea9de
master sky130_fd_sc_hd__o21ai_2 51 cfc20370593d13a7174e75cd12b0b87858f9737793116b5ceb3e3f936fb6b7c4
master sky130_fd_sc_hd__o21ai_4 12 8ad4f9d71704824c1fce3fd8328cfb8fe69b31501fbc5142459dc6e019a854ca
master sky130_fd_sc_hd__o21bai_1 14 f489571a6ebf4f5dbc42b29aa0324dd6998a5a2aa2f5c7d93d71d1c7704e3e3c
master sky130_fd_sc_hd__o221a_1 11 40b27915f86cf0ffdc7b7aa26433c7c6eefd4faf48ed639f24aa1ca4679ad664
master sky130_fd_sc_hd__o221a_2 3 f5835964b8643f86aa583495396b0810f146f580602786f5a4d2c8796c12327a
master sky130_fd_sc_hd__o221a_4 7 1e6cdec1345e19a93a98f73e26cf75dadaaf477befac707eac6d0378c011909c
master sky130_fd_sc_hd__o221ai_1 1350 d73126648b968cb2c157f50d374cf2593ff640574765347571037f365a95c515
master sky130_fd_sc_hd__o221ai_2 27 dacf7807f2cc9866753a7ca2be32abc2045cf94a0780bf5336947277af04ba85
master sky130_fd_sc_hd__o22a_1 66 f41b411cd7451a1e1cf72ec63c0118bc1b4aa8d78e3cf562fd6d5876f93a817d
master sky130_fd_sc_hd__o22a_2 4 6ffb1161f89139afd9a966e83e467d2084b63890226e10ee79675d0af139a4de
master sky130_fd_sc_hd__o22ai_1 869 940cc1d046612bed573477b2a297f2ba085e91a84af85e3ea4c1fc9480974d2b
master sky130_fd_sc_hd__o22ai_2 28 1924987aa22b64092c2bc15ccd20052f3d6f2fdd0a99c673579907cd65db7730
master sky130_fd_sc_hd__o2bb2a_1 13 0100b82100e84f8b382c288164d5a3d63bfd1707725dd787207f541c609686a1
master sky130_fd_sc_hd__o2bb2a_2 2 597cc903806cde99ae77eab3c3e3476f68965feb0136e6f24c2d6488e6025f46
master sky130_fd_sc_hd__o2bb2a_4 2 4608c3f42945f27c9a043719739f4e6e13dfaf93960a5062fa3c0252b0318812
master sky130_fd_sc_hd__o2bb2ai_1 55 7fd928571f0a864c58ad982b9373aac67aa424222fb7cbb8b36279c049ce62b8
master sky130_fd_sc_hd__o311ai_1 8 7aa6a216fd2ddbf45a1399727418997c5d4ad4d33277d3ebf94b5d12fb0bfa9a
master sky130_fd_sc_hd__o31a_1 2 9713290379246300d7064e7bad1bef9f8fd2eec859ce6fd1c1757331b47ecc8d
master sky130_fd_sc_hd__o31ai_1 1 efdd582639c5042c2a00e30f06d2d3c2c94e4a8223c6e255f1d37eb6520ee0ba
master sky130_fd_sc_hd__o32a_1 1 1757163c2aaced55dd489cc30c1f832209e79cb3a4f57dda29b95cd4aa1bf882
master sky130_fd_sc_hd__o32ai_1 2 f1fa3ea672a60d4dcd3237b01c173206893c377dadf56e89d718cbaa73a2c285
master sky130_fd_sc_hd__o41ai_2 2 8d6b33a763c9b88bfde1f46a30c1df8dc14dfc01f51c3077c5fc843b36bb5d2d
master sky130_fd_sc_hd__or2_0 23 d2113db0241039c5cd3f6128a427ebc53da423a5e6c512e87f3254083128cff8
master sky130_fd_sc_hd__or2_1 35 4dcc55fe78d658f5464ca8961bbebb6b61892777df3e47eb7753e461dce40748
master sky130_fd_sc_hd__or2_2 10 bd170b9dffc8e19f23964a55960cb79109cecdce5ed7a8ccf5911f8beb2b3bce
master sky130_fd_sc_hd__or2_4 8 9051298426c3773a38fc52bd82b836754adfe469ec408769f08c41ebdd1d869f
master sky130_fd_sc_hd__or3_1 45 d694755a6d6b37387473d1b4277c7d10fdc23254a250d2db37bdf5b0aacec046
master sky130_fd_sc_hd__or3_2 27 997039aed7e1cf324d0635e8bc3b3be974f313baa258c1aafb4e064b6afa6d8d
master sky130_fd_sc_hd__or3_4 2 050987574c8efe094a24c07005e5d1ee4f3b4d032c45eee2ab75e9fe8682d925
master sky130_fd_sc_hd__or3b_1 4 4ea0bff084531160f2f97f0aa344ac5a6cda0ae7ecb3fafc6aa4d404c5fae3df
master sky130_fd_sc_hd__or3b_2 1 265ed797ce3223d85913b52b116f03588a5d12a03d3139ee738868068fad01b3
master sky130_fd_sc_hd__or3b_4 2 f624fa75f728833a61fc88ff950dbb4c797c61760c3ed26e626c564c822621f6
master sky130_fd_sc_hd__or4_1 15 d4864799faff4977ebfdbb4aa8b8a6546d9525b632a399cdaa41683e3f2ea00a
master sky130_fd_sc_hd__or4_2 1 7f9ad003a5ca7cea7fc7124b4c21b749411f028020d5cccf0dec8c62193c3ed1
master sky130_fd_sc_hd__or4b_1 2 5a2e58b4c5056fa50bd0354510cd210e594d624eb098699cc794a5606919d3f9
master sky130_fd_sc_hd__or4b_2 1 4cbdc3ea743a00b2f4cea78d7daa555b86c96a8c2516679f63b0cc2073a6eecf
master sky130_fd_sc_hd__sdfrtp_1 1535 a98de1d7a67225e59f47f71cd61114dad2850c5c57b0dbd7fe9d611b279be69e
master sky130_fd_sc_hd__sdfrtp_2 116 8fe8382d23315bb009be1e79557f0af8705f160b4203d7ba2f9f87ec6798093a
master sky130_fd_sc_hd__sdfrtp_4 14 55d55aa353d751fb48f886240c17fe32e1599c41edf9859a47061ad3578b1e96
master sky130_fd_sc_hd__sdfstp_1 108 1b7b08897a1af4c4b045104e2342dd96434b65c5a6eee2c9b86bbcc6ed1bca8d
master sky130_fd_sc_hd__sdfstp_2 4 c144d8a5bdb9fca7b8ef63bcd9678ababdb0e51ad9acf284a0c199ed204f3a9b
master sky130_fd_sc_hd__sdfxtp_1 5188 33310b03e604f0e65ae379251bd9a02bda7319cb74db308a274c76ebdeb9fba8
master sky130_fd_sc_hd__sdfxtp_2 484 b0e846a5c4b7c3bfbba4ccf17b988787d2c82d868ac84c09b813908c7bd6f5a6
master sky130_fd_sc_hd__sdfxtp_4 99 f1ba1b50c98a02ed2ef8ab0d514133cb0e408bf6e8d380eee70f7b11d02dc77e
master sky130_fd_sc_hd__sdlclkp_4 580 8b6099856f9277fdb436ef887387625377beae9edbf8f8ad5b4fe7708c471500
master sky130_fd_sc_hd__tapvpwrvgnd_1 11669 66d22c4e859e5f014df59a7254817117b411607d0022c2ab013316060625f221
master sky130_fd_sc_hd__xnor2_1 118 61110a42ff5eed48391ac9031ab62f485d9583bf77b6dbf772079a9b35a4cf34
master sky130_fd_sc_hd__xnor2_2 5 bff23a51d204f58b1fec0bbd4d3d49c4f141609c7c1e3f4fc192320b344840e1
master sky130_fd_sc_hd__xnor3_1 1 8c5d25bb9d7b401c949585841ec066b2d25f9ecd2df1117b4c12093f8f2267b9
master sky130_fd_sc_hd__xor2_1 292 a114171eed173194a90df349305df73dda4bf9cde0e5afaf6cbc4158cd9c589e
master sky130_fd_sc_hd__xor2_2 2 1ca0be66b770aa92bfc360ffc1f99a6269310fd0104da343b7f53ceaa20e2386
master sky130_sram_1kbyte_1rw1r_32x256_8 6 85d13c31c4f76d31850e956ebbebf24ef00b89fa1a246fb77f9b8461ceec8644
master sky130_sram_2kbyte_1rw1r_32x512_8 2 9c792421d4a8158393ca795e8b1f379c37d12aff136dd5e9b72acebb6686b505
layer 4/5 13860 80ab84eaa47172a771de4a3c641c2c149cf17432010a64f483d7555ffc4cd95c
layer 14/0 21 5a218ac3585b91cc32fcf4d88f17814d0b866c5fdbda5e1501223f2d7802cf5e
layer 15/0 2 a56dd6245026611ddbc13ca38a5fbdf443ea3f3032cc17e3349edf25e01b8521
layer 22/21 2371264 184bf078d05841786a5f7779ed259e3734addf45760c17a5494bd3d9c8f95665
layer 22/22 682240 678396628079571cf4b9ef6713657b740a16e3e2ae97e4e877e85bd46bf1011a
layer 33/42 8232640 de0aada680084b3adf9cee2d18ceffb80b3759a6e28972b7210c494607e3693c
layer 33/43 10125440 539ac9832ee923df77be5c899bc968fb4309dc82e918c10522a3f3d4b4a06c0e
layer 64/5 235004 ac26ec1918959345b99e2f37f77ff5ae6223d1e6f9595540dcaf6ea505acf386
layer 64/16 242333 17a869ec8dcec0ae5efcba800d7b7b9b0d982eff8469337a6b1ab56ae2b0fd24
layer 64/18 8 f9642fcf4c05c2d3099d11741952585a293585c288fec654c6371cbd65a2b545
layer 64/20 357467 7c96195d5059fa163323d53ac39e6facc9d666ca1c7369811ff1eef229d24299
layer 64/59 235004 aa839e5bf4f6f26f618ed33f1a7e519c62a7f9922f5231561f176ba9edc0a84d
layer 65/5 288 acf0a80ce8a9fbb385bbfde25c692dfeec129c004f417014a9500f59001ff8fc
layer 65/20 1618843 9b8f1b34ab2a8ad0e795bd9f307c6ac90d4584d317b6b05da1f5d25b09e30ad3
layer 65/44 582842 54d46bf679e77fc232f4a33350b730cb3ed72f3894a04b85d2dea6e7941d56fb
layer 66/5 19648 1155c373bbf3cb48d1a5559171a1602c4963e276eee516d0e13d43579e686be3
layer 66/15 942 738cca60cbcc626e9256b4d3eafed8c7d7f4eca186ffd1e1a4c0a1d430df4529
layer 66/20 3283013 70d5ea2eb65cbb87be73a4b2212bd97fecc18738c98a58399f07937476be5cde
layer 66/44 8195340 a00883a6a17d1e9127987599baf40dd09d6630894693833d59de819fff2f7557
layer 66/83 3059712 d277d2c788cdf7d98cee483668a36c3a728975180fcd2b1e2c97c1bb8f3ab156
layer 67/5 581276 efecdccf53fa42da00e2d4de283b428c9f0512c23f2cc3c4526d284591079c4b
layer 67/16 748502 2d279732c70efa18597f79ff2b3a983844b5157c4cb3f58cfb7ad6f0e34a89d8
layer 67/20 6716597 868c2563f782d913d5b324ca2d7cf7faa18673389432934bedf14c57578ab2ae
layer 67/48 15525 014ed28bbbe1e062326a741c72f6e1f759fee44d54cc3e22625b756486592a69
layer 78/44 291114 de46d626f93e250b84f420a26ecf4ef188650666a596a023cb7020db929fe80d
layer 81/2 174720 b2c7240cb48bd70520c40795349705d0a6db219bcf2842b54bd4214bff58f527
layer 81/4 392841 1b05f2aff3870cc7ba94c92beaa4583cfadf8bcaaeece1558ee24ad899abb294
layer 81/23 90 fcf8c0210e479896e88ce325e981d119ee0ad99c2f96d67abe8a43e8f1471024
layer 83/44 4386437 9d99877ea3e18f2e7b57ed6944712b46ddcdf6124f3bb13d9b2ed869a11c34ae
layer 93/44 1064256 04616ab037bd69f8c441a497c51b8996f86469d0a766df28d91146531824f15c
layer 94/20 721968 74ea534dc4a62aa4fd316b6ea4ae73c130e0d5e73536919b43df9602d1ab1d7d
layer 95/20 970865 50da8d7f1606a572b16ed97fb750a3ee66aa60ca5ef7e065c9e728e806b68ee8
layer 122/16 239003 560d523cc8b44162e58dc59c97ece8be8b3d116a5cff6cc28206d3d1907073a3
layer 235/0 1023360 143fb03b7a3a73c732c78bb591f4e932acdb901851d21cded1cb0666a2c17eee
layer 235/4 577330 24b9e7c292d1104e3f0161abede7a7cd048b9688ac51571eb5eb1f788b598f18
layer 236/0 44882 8bee08762e5a8ee9bbeb9d2efdc10a153f10a2746aeb0eff78f861655fe90b57
