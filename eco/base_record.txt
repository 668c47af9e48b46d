# Written by scripts/base_layers.py record from the released base revision.
base_commit 935fa64
components 119934 f5b64b25d30940ac983d5a3e558f26a832c2cef8ff6239a3c17c44d83c100582
master sky130_fd_sc_hd__a2111oi_2 5 efde0b73585f551b462bffe71de49287042201f2c92ed9e084407c51eb257466
master sky130_fd_sc_hd__a2111oi_4 2 03bd2a6c49f83cd51664b3b1ed20268d5263f207d0250d5675f29391cb4070f0
master sky130_fd_sc_hd__a211o_1 10 f732c42b0025122a54732e47740e165fde724b568162ff7740521ca474c363d4
master sky130_fd_sc_hd__a211oi_1 52 6bef462b82f6b1d0e645b1e2b4e3687e73b84397fda5a83dcb647719f4d87c84
master sky130_fd_sc_hd__a211oi_2 6 b3a3514776485b65320c117f539761d68850cf874a422793258e7bb39f993fb3
master sky130_fd_sc_hd__a21bo_1 5 aa0fd72370c4f4cb09a945eb6153e0e45086a33a54565d407c4afbede06bd540
master sky130_fd_sc_hd__a21boi_0 19 41a589fcb1fecca9731a1cc298c88a18e7551f66a3483f645408799ab697f394
master sky130_fd_sc_hd__a21boi_1 32 32aede12acbceaecb7190c9b39436c98233e7507a61077e68b2abeee71fc2d1c
master sky130_fd_sc_hd__a21o_1 73 f1a6463c02ea9bff3267a3af780d9356c1ccb8d8b562652f571f378132e334da
master sky130_fd_sc_hd__a21o_2 3 7ea258213e9cbf7454223e41b3e49e395f33d685c31f345fdb09d8b333a4e0df
master sky130_fd_sc_hd__a21o_4 2 a29548ce7d49175019274febed80cc972273cf2f9dd7d5950cd7e8cc5be8c93e
master sky130_fd_sc_hd__a21oi_1 696 a1ecac2c9be51b87652a6e91d32ca2b738c4db0b7762ebf9886b082bf25984cf
master sky130_fd_sc_hd__a21oi_2 70 ae57ebc4ee8a352bf753cbeae7116fbcd5208aae5b08ce985397036ef3cc2400
master sky130_fd_sc_hd__a21oi_4 3 7d58928a74331eba41eb0ef53601965d5d11fc7b01eaa572d59f1c974743be1b
master sky130_fd_sc_hd__a221o_1 212 82e6404e753804f9d4b5635296bcb3657a7845716f693e3dbf38f8a6097e7513
master sky130_fd_sc_hd__a221o_2 33 51c904e3725fd5f6d284fa07e39ea2cbe685b98c1826904d38becd2acae4585f
master sky130_fd_sc_hd__a221o_4 3 a50130538cf731318c2599a6999df07c9e638aa8e19743198a98b70ff5bd44bf
master sky130_fd_sc_hd__a221oi_1 642 323c0f7a3207fb8ed0bd1956af3b34310ed67efaeb59ef7b3eac1d3383894e95
master sky130_fd_sc_hd__a221oi_2 83 0ab8fa25ceebf3ea896c49e7d0331670c49effca3405797c70c54d1ad67e8bff
master sky130_fd_sc_hd__a221oi_4 1 c3c9ff9910a3ff22bdcfe546e0e06fba9d3002cfb0df2b13060823ed8dc6e25a
master sky130_fd_sc_hd__a222oi_1 49 5b5fda575fc96806faad8b06f3817ee6c8d6423c072f4662ce5f3c6245839b88
master sky130_fd_sc_hd__a22o_1 5119 4d343c1cf2e320215024cddf918d09a1f469a657132a4361f3ddaf60bce48c94
master sky130_fd_sc_hd__a22o_2 115 d723d0d0038e38bf2af5f1897584fd8a36b46bf53f5c0d3b46b56da9c3e6ff23
master sky130_fd_sc_hd__a22o_4 8 3f824e978642b10cbdb2a73911f2d1082f228a55311b47165cc2ea13bda2f94e
master sky130_fd_sc_hd__a22oi_1 903 948df71b434d8b3ccd75bdbb86d69167d23511ebdc17051e9be6100868c026da
master sky130_fd_sc_hd__a22oi_2 74 92e35b4b56a86b16d21e6f18d0f959803ce18212eb238f6a4ec2824166dd15b7
master sky130_fd_sc_hd__a22oi_4 3 1202688df2352d4b2be36abf269b2b53ab38a5911106e931323c217071075b6c
master sky130_fd_sc_hd__a2bb2o_1 29 ce29df211ba54f422bed1cd5bc2208a25d5bfbee9cc9cbd35d721a0b8080b80b
master sky130_fd_sc_hd__a2bb2o_2 5 9cda271abfba6b183065c3f76a240f331b9a4a6d1a44b06893f225d40228af29
master sky130_fd_sc_hd__a2bb2o_4 2 a9d24e4bf767bad98b1b93ade778d1a1ee79550a400d6b732ef5ec908c3ac492
master sky130_fd_sc_hd__a2bb2oi_1 57 e7574a13a0ff08d2cea33ddc37daa570aee1e1550c10775949c8b45b9f21cbe9
master sky130_fd_sc_hd__a311o_1 5 e0eb5cc248001864e516c62b5ebf504a08d5001a8557b8000defa4b76031791a
master sky130_fd_sc_hd__a31o_1 4 5629991e424370151fc7f460232aad72a9d82a119d710ac86638d0d73191400e
master sky130_fd_sc_hd__a31o_2 1 513c310b4b1f792aa100a4c2ef0c765539d022d3b9c512573c6865783c477370
master sky130_fd_sc_hd__a31oi_1 36 b9f87b522811c26138634b8d8190f66b0dcf20731da67c1ddb548309ffcbb383
master sky130_fd_sc_hd__a31oi_2 2 6c60e6f60fe41dfa536172bd4e57960c76a9017cc5593a656833480ebfe12896
master sky130_fd_sc_hd__a32o_1 289 bea5df694c612c6d13c3b9d534911d5a678ce643a6897a103c957b52bbe2bed8
master sky130_fd_sc_hd__a32o_2 1 19a288e5cfea51f323773e45db14f3fc3dfbae2e71e02d1fd8d3950f36cb9d36
master sky130_fd_sc_hd__a32oi_1 1 cbb20f531421bfe09d189136c78bb0b1cd6a17104c6f4fb5a502c5a85a996271
master sky130_fd_sc_hd__a41oi_1 1 f4c10c47e2d2e1648f3717d9f488494bcd8d8e405bf5b0211ebbd0d3d1084422
master sky130_fd_sc_hd__and2_1 299 cbc6714383ba24a73ab1c1a5ab516cc74187207f06b0d41ebad8d472c7f97725
master sky130_fd_sc_hd__and2_2 39 52faed120cb23bba208134b36f50fc9e08ecf8b90e32f85a9a05b8cc39d3a66f
master sky130_fd_sc_hd__and2_4 42 4607fcadd87076810b004d66ebb4d42eccddeec792e1dbf8ce305fb5a0f08d43
master sky130_fd_sc_hd__and2b_1 1 a703572058ed166f36d9c55318b01f1ec6d1a7bae165dcdde0f7baf7a371f683
master sky130_fd_sc_hd__and2b_2 2 a0505236660c0439b1a3a80d7b2c21440ae53cad552cac6c863e5a1cb6e4e88c
master sky130_fd_sc_hd__and2b_4 2 046b0a8a7cb3ad5715a161eeb7794442e0b35ec908c5dd0b385282e54ded119e
master sky130_fd_sc_hd__and3_1 23 bdd5567771d44b3149f6c0f2506656b15576bd6ba8cb3d3413d885f1a488204f
master sky130_fd_sc_hd__and3_2 5 6515e00dc9b91546f4d0ebff5ab34c974512982796d08e5da2b4b22a8582d620
master sky130_fd_sc_hd__and3_4 1 35177713fdff5e2f95b46ce9ef47e09409b458c4d66d3e94bcda469d3edae952
master sky130_fd_sc_hd__and4_1 7 2953f44195de472b96253f4cad71213bf31a863a0e4ac37f75e5a9b1c926db39
master sky130_fd_sc_hd__and4_4 1 967d09d28171e3da09d77718a8b51721ced86a34d04c6a79b1b47d8b68ddc822
master sky130_fd_sc_hd__and4b_1 2 f413daa80a6d3a16221f529fa5009b84b773888101f77951f45a921db58ce865
master sky130_fd_sc_hd__buf_1 2651 68fd43e0ee93342ad4746fb4d1122449d7188e3da5abfcb3a94db50776621476
master sky130_fd_sc_hd__buf_12 13 d5fa1087ed5e01ab8afc0c6ef7c2d306e1c506ee0ae8b7c618c6dfb22d7f64f5
master sky130_fd_sc_hd__buf_16 1 2579379a3fde353ec20b2bfe3dc1776edd5cef1fe5c40fad5a5d6c6c6ced0b90
master sky130_fd_sc_hd__buf_2 2528 14856b7f20c821a4aa9f696270f2941778724324487df1d2d35e36baaf4d4b55
master sky130_fd_sc_hd__buf_4 1439 86fe65d982bcd3126cd51fd1528fbf12b42d18892e9474d1d85447835f5f3c8f
master sky130_fd_sc_hd__buf_6 474 4656f3f75cdab5994e1ec2595337d1138886aed695cd3270cb5fdabfca4124e4
master sky130_fd_sc_hd__buf_8 23 4be99460730118a8ee9a430bc9d4d776022a9268897699c2cfb4007c05fd7cd9
master sky130_fd_sc_hd__bufbuf_16 1 b1c1b1ce88010fcb95adeea4234a3085b9ad5f2717c3efdef638e7988764d566
master sky130_fd_sc_hd__bufinv_8 4 7a44550a9072b2de24bd25ed0aab9220c7b858da07bd90c8615ecc3532130a43
master sky130_fd_sc_hd__clkbuf_1 494 151acef0da915e24d0440650a9395e4d225b34fb5521f3bd1546658e945272c3
master sky130_fd_sc_hd__clkbuf_16 425 a793319d1ab0387881effa31cc2dcbb28a8f8b2999e5c0bdb4148104bf38632e
master sky130_fd_sc_hd__clkbuf_2 90 0d900d990a884f1f36ab0e98fdbae19bc8ec06d39fde0e9ac86323f831597819
master sky130_fd_sc_hd__clkbuf_4 384 1ad2724e49c10e0108e105da79cd1eaf1aad3f55592c82c7bae89adf7ddc3d12
master sky130_fd_sc_hd__clkbuf_8 127 ee611c652622d35f045bcae66a64307ebfeff74e25aa3f224fccc07184d9585d
master sky130_fd_sc_hd__clkdlybuf4s15_2 1 f6002b138a683c05cbc786b5b42bffdec9422fd1801c712b63ebc61e9b66557d
master sky130_fd_sc_hd__clkdlybuf4s50_1 145 5f5caf321664ff1d6af73e3f4259cbb2138446c4d2831b8d0016ba0946db1070
master sky130_fd_sc_hd__clkinv_1 64 8e7af2e7fe0f0a604c85084cdab6c1c143937624d6fa80ebb1e6f76a1b2dd624
master sky130_fd_sc_hd__clkinv_16 1 d7c05a17e8f8385b452d33a125c69b1d6ec650ce97d841056cbfad6302adcb26
master sky130_fd_sc_hd__clkinv_2 25 43a5f363d95783b0ed5a5b58c1351a7742f50123e2af92166b423401665215d8
master sky130_fd_sc_hd__clkinv_4 61 8a9a5f07e3f0839bdb238578b75147ed49659fb5f65d3066fefec45bfc8b043e
master sky130_fd_sc_hd__clkinv_8 2 359ea08126722277253ac129af09badf22436a9842768237dd05b95caa377009
master sky130_fd_sc_hd__conb_1 471 df30af86096e9ba7916fc562bc2e7ed863e67ad38082b0d313b40faef720c2a3
master sky130_fd_sc_hd__diode_2 94 d63042133b5ef129da540257f3bcbc998d5b5275956089549c0ec5bdedf58629
master sky130_fd_sc_hd__fa_1 549 bb2a4039dcb5f8a33d9b125848cf93b18464f76f9b9e644c38f906760f459a48
master sky130_fd_sc_hd__fa_2 741 d772d5cdb70eb4d5bcf93c58e2e42ba8c37e2345b9004aac654f5d4b4ec45a0d
master sky130_fd_sc_hd__fill_1 16512 8e41d466fa314c848219112988a332599e99c5119f4d71a4fb3a6bf4bb4e43be
master sky130_fd_sc_hd__fill_2 14219 e942b756f6c2c390270e49139126ef5dcad45ac9cc370408bc71d16069dd69f8
master sky130_fd_sc_hd__fill_4 11921 35bb937b9c777d8a1bc506ea107d599bd20d2128bc35e84701247d896448d48b
master sky130_fd_sc_hd__fill_8 20747 c8ff2d7a325bc2eb382a35e5e30356feaa6021bee0645eb0d8a5a7fb3668f20e
master sky130_fd_sc_hd__inv_1 3962 8ea90df388f6aae1162641f5ff4d7955654e2af2116753fc94fee7c2f4b62b3d
master sky130_fd_sc_hd__inv_12 48 8f4debf4d77d140f51636e37c153518de8c4de7fe79bfe307948c27c12a4d4bc
master sky130_fd_sc_hd__inv_2 2622 181425a1069d6013b5d8ee1073c55ee547e50057d7979abf01529c91a089e2d4
master sky130_fd_sc_hd__inv_4 1191 bfaad3d4b43cb7d76025874d744527b639336ff32d2424ea45c80b85cd18898d
master sky130_fd_sc_hd__inv_6 545 89729c069f6adb286cfeaf653aac54ecda8b5778c3093d597f4c90d0acc0dd3e
master sky130_fd_sc_hd__inv_8 348 fc828ff61701a386c19003b0a7355322d67f961e96817c9039ddd5405fc43e30
master sky130_fd_sc_hd__maj3_1 122 d0cdd8fce3119e872d84de65737e70f3a351494ba361a26e3990bdcaaf7f9de8
master sky130_fd_sc_hd__maj3_2 28 f28c9c050ee572c214cceb6afb87fa78430807ef3242f4b894517e273a2785e8
master sky130_fd_sc_hd__maj3_4 6 78b141014a7f0049019319ae803636b1ebc5892da5fb1ee1cfc41f1e3b2e1278
master sky130_fd_sc_hd__mux2_1 4 92d3c683cc6091c080853528a13a990f4d5c226ac825f3a09815b6b0a6e398e8
master sky130_fd_sc_hd__nand2_1 1359 5fe2e6e3c89b01e6d0866d8e8c5d53f05e12fad7d501ed12bfbc1e2902c216db
master sky130_fd_sc_hd__nand2_2 71 6e89bec3137a2b84fdc47be7bd4f543bdb7b2bb29b30acd53292f28de1003eea
master sky130_fd_sc_hd__nand2_4 12 519c4fe5c6489a07c676f15fab41ab1c11cf5291e29b8d19939fb501b65f3a9a
master sky130_fd_sc_hd__nand2_8 2 cb3642d7d3e3f33d3b7a4cc5266841b560ea58949426c1bdac4a0354f63a2e04
master sky130_fd_sc_hd__nand2b_1 141 614f0d88f64cc93f5087dcf9b000a2e1263550648b3b7a56fdc579d65d4cb3bd
master sky130_fd_sc_hd__nand2b_2 2 a6d09b0fb238479eb4b07bdf1cc16771ded77a08493258962dbe700296f3d0c3
master sky130_fd_sc_hd__nand3_1 284 b21293bb9a2e45d62844f7e68985c75486ca8457873abefccaf2a3c8606d7ed1
master sky130_fd_sc_hd__nand3_2 5 10e7b76e23df6023aa4592c2759d3e3c977fc5b5ce3b929ff92e3af0c801eafb
master sky130_fd_sc_hd__nand3_4 3 74c33ccedc9bf85b224fdbe976f8b756dd48dd6086ed5d47ecba1fea536b61cc
master sky130_fd_sc_hd__nand3b_1 16 5b43245c70149b10a6db7b28306fcbfa1ea650f32beb3e674b1a7ba05b6e8939
master sky130_fd_sc_hd__nand4_1 83 5cd075a03307e1da20aa3b0d770032fd37b77f93b5b79b8dd054bd222d1d9af0
master sky130_fd_sc_hd__nand4_2 4 45ad06c5ec2c409bab969e3bdd27b6145eefcd9c87b8d490f50d4a9865fe9e10
master sky130_fd_sc_hd__nand4b_1 9 4355e95b3e576c1458c7c7212188bf31d6796079fc261798558d3b73dcb7475d
master sky130_fd_sc_hd__nor2_1 791 cc1d656b557e8ed4e5da54eabd7f0dfa8e75548f715860b7b5a1aad997b1e66f
master sky130_fd_sc_hd__nor2_2 91 b80501f8b96472fdeea8b8a68b2133d1d2e82e324d13b736602eb1359245c6b9
master sky130_fd_sc_hd__nor2_4 4 c788ab4c0d73110168b84b91df3f866282402ed22a9dede66493aeb1b2150e6a
master sky130_fd_sc_hd__nor2_8 2 770b58d469b504f85b56b20a168a1d72045320a06c18820c5debf4de8012d70c
master sky130_fd_sc_hd__nor2b_1 521 800d24bb5987775a2b179d1685b38160821e35664e60215726ada83dffecc039
master sky130_fd_sc_hd__nor2b_2 28 b89c58c522616d53338c6dd52704ef9ac52ba542221008ea0276d52787d7e561
master sky130_fd_sc_hd__nor3_1 177 14c85ba0c285f988d2deeb543aa70cfc19affd28ba57095f372b875935db63bf
master sky130_fd_sc_hd__nor3_2 6 97c512a23c8d2739ab76d3fd049effb768801bcb99bd6939e081abfb7988425f
master sky130_fd_sc_hd__nor3b_1 4 ac40381a73009b1ba46fa9813ada83d0d4fabe053c2620d5178a734c06a6ef8f
master sky130_fd_sc_hd__nor4_1 39 39f25c9bd8ae42913800b046547d73fcb863328ccf971566be8bd04c31162a1a
master sky130_fd_sc_hd__nor4_2 6 4bccff12bab07ea200a50ffbf54265cc4d7fc6ac74457b8e36a32c401d6ca2fb
master sky130_fd_sc_hd__nor4_4 1 0aa85c27da62d63f2403d43249065e6e6f28e569c25914ed4784366897028fd1
master sky130_fd_sc_hd__nor4b_1 4 2950b732109d888afdc8c9a0aad633c2520b6444c56206dcd985f5988e097634
master sky130_fd_sc_hd__nor4b_2 5 0d7eeae9110ff3a5b10dbd940683af6146c4871f636bd6f861b869be70506a75
master sky130_fd_sc_hd__nor4bb_1 1 339ec9042c8752055693ba01b57c5a05a78d9998dfa469eb776ab6cb15eee4ef
master sky130_fd_sc_hd__nor4bb_2 1 314fa0bd28443b7a512286f620b2df68d7415a41f048b419cb84bd35de5b4e50
master sky130_fd_sc_hd__o2111ai_1 2 70d08364344e0d6f139002b5ae75736696674aafccd587aa918c6d3667398448
master sky130_fd_sc_hd__o211a_1 7 b0c6a5ff2c7bdd879b8dfc788ef5f03ad814cf4d6060352ff5e0fdb44cb50349
master sky130_fd_sc_hd__o211ai_1 81 51be0c00100d0f5f8c5ae43bfe1dc377e1d05e8b28472d78260a4ae091612817
master sky130_fd_sc_hd__o211ai_2 2 b2ca145c14ecabf5aa50e24822aecbe3380e3ad83046675facc3ec35bc0b6083
master sky130_fd_sc_hd__o21a_1 44 1043f8238593cd5bf81aa353f987938900a67b1f84c3c3ceea81a72c8bdd95b5
master sky130_fd_sc_hd__o21a_2 6 c917c61df45d54a18de7bf4f579887ddd66af4a7518da7d149926f416ecd9cca
master sky130_fd_sc_hd__o21ai_0 520 82435a386cc53783dfd5611c1e5b3d93dcdcbd9ebf8c5f58c20c17c35156969c
master sky130_fd_sc_hd__o21ai_1 503 a92e431e84f3a86e59bd218ae8e20bfd13f3236660bafc62859b9e839f350e1b
master sky130_fd_sc_hd__o21ai_2 56 acbf2ef6f48827da91e5edef63fe1ec2d5ae7893b850ab706b42fbeecd3b51f8
master sky130_fd_sc_hd__o21ai_4 12 8ad4f9d71704824c1fce3fd8328cfb8fe69b31501fbc5142459dc6e019a854ca
master sky130_fd_sc_hd__o21bai_1 14 f489571a6ebf4f5dbc42b29aa0324dd6998a5a2aa2f5c7d93d71d1c7704e3e3c
master sky130_fd_sc_hd__o221a_1 11 3da5ff1ecf4a519b4995c06bbaf5a4b05cac674357706a75b680d3b657769ab6
master sky130_fd_sc_hd__o221a_2 3 38c8efa99a59e916c023a2ce90b7431d516d366f0cd99585572c0c362400a395
master sky130_fd_sc_hd__o221a_4 7 1e6cdec1345e19a93a98f73e26cf75dadaaf477befac707eac6d0378c011909c
master sky130_fd_sc_hd__o221ai_1 1354 c78d780688169c39d81215dcb532fb18fa2fdf29528f91f6d27f5f07dda483ef
master sky130_fd_sc_hd__o221ai_2 23 d1413aeabb24e216d50c8b0c8b1a8d1350c237e836a8b88da6955c41a384fac1
master sky130_fd_sc_hd__o22a_1 66 2937855a672117625ccf90768d2973a047521124e81c697830470a07087459bf
master sky130_fd_sc_hd__o22a_2 4 6ffb1161f89139afd9a966e83e467d2084b63890226e10ee79675d0af139a4de
master sky130_fd_sc_hd__o22ai_1 867 27d61a501fdf2ec631a79c09b1753994f21ce2831078092d2959235b994576ad
master sky130_fd_sc_hd__o22ai_2 30 2ea90487a51c55654c484a40c84324121320e2fcdd049b0bff2a505280809853
master sky130_fd_sc_hd__o2bb2a_1 13 210f454d433593a539984f289f87677ce0e0c7eac6006e3bd9c1fece0f5dabaf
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
master sky130_fd_sc_hd__or2_1 35 89ffb1226cbe8adcab4dc7593b488fd761bd275c4b5b368b7bde0129675ab75a
master sky130_fd_sc_hd__or2_2 10 bd170b9dffc8e19f23964a55960cb79109cecdce5ed7a8ccf5911f8beb2b3bce
master sky130_fd_sc_hd__or2_4 8 9051298426c3773a38fc52bd82b836754adfe469ec408769f08c41ebdd1d869f
master sky130_fd_sc_hd__or3_1 44 dc6f27bcc99924ee2c1b9d1fa42dc061f3c7bc7ad1f848b5f02aad75c88b452b
master sky130_fd_sc_hd__or3_2 28 c978d30f9109548f4886cd0ebb04d77d80b779d05005ab010783ab62ebb67a6d
master sky130_fd_sc_hd__or3_4 2 050987574c8efe094a24c07005e5d1ee4f3b4d032c45eee2ab75e9fe8682d925
master sky130_fd_sc_hd__or3b_1 4 f68532d0ddded1456e8f00ac289311b4b6ecf7d63e06594ed5a7062c3aff200c
master sky130_fd_sc_hd__or3b_2 1 265ed797ce3223d85913b52b116f03588a5d12a03d3139ee738868068fad01b3
master sky130_fd_sc_hd__or3b_4 2 f624fa75f728833a61fc88ff950dbb4c797c61760c3ed26e626c564c822621f6
master sky130_fd_sc_hd__or4_1 15 3411875014359a75a3a649137d610aea6d41c8115204e5d75280bdbe2f1d730a
master sky130_fd_sc_hd__or4_2 1 7f9ad003a5ca7cea7fc7124b4c21b749411f028020d5cccf0dec8c62193c3ed1
master sky130_fd_sc_hd__or4b_1 2 5a2e58b4c5056fa50bd0354510cd210e594d624eb098699cc794a5606919d3f9
master sky130_fd_sc_hd__or4b_2 1 4cbdc3ea743a00b2f4cea78d7daa555b86c96a8c2516679f63b0cc2073a6eecf
master sky130_fd_sc_hd__sdfrtp_1 1540 4ec5bcca4fd0b3a4ec6e0f52c2b1357ad3089a983315e4be7dbfc181a8e447b0
master sky130_fd_sc_hd__sdfrtp_2 111 4787bc406b0b3bd5c5e2c17e24252897a7af0982014e4bee790272c5daa3a4c4
master sky130_fd_sc_hd__sdfrtp_4 14 3dd202cdf7e10b114266984f375b305cdba463491d4e94813e548748a10fe9ab
master sky130_fd_sc_hd__sdfstp_1 107 42de47e2af4c64f9dfa851428c42b5159896433753a0c08395b54da340710624
master sky130_fd_sc_hd__sdfstp_2 5 c08659689c7107bbaaeaef6e45bd517b794ffd9aa56d19572011efe12dfa10df
master sky130_fd_sc_hd__sdfxtp_1 5199 089588eedfe428fc7dedc207068b88717a4f839f64b0c20db294930bbf40d20f
master sky130_fd_sc_hd__sdfxtp_2 481 5d0195bdedb93c97dfce3439a2d1d14a6856e1697cc3a7cbbdfa5468d07cf2c7
master sky130_fd_sc_hd__sdfxtp_4 91 98f4044c835e7ba7bcc115fccf710113044c3bdd8d2882066e47a54176d35171
master sky130_fd_sc_hd__sdlclkp_4 580 5176a9291c41a625a627445f1fb3ea44b445cc34cc0b0e394a9ddc7201f0cbdc
master sky130_fd_sc_hd__tapvpwrvgnd_1 11669 66d22c4e859e5f014df59a7254817117b411607d0022c2ab013316060625f221
master sky130_fd_sc_hd__xnor2_1 118 453414aa42b1ed1b4bf8cab9e19db30ad28f7c71596c32118c732d6b7ffc5c7c
master sky130_fd_sc_hd__xnor2_2 5 bff23a51d204f58b1fec0bbd4d3d49c4f141609c7c1e3f4fc192320b344840e1
master sky130_fd_sc_hd__xnor3_1 1 8c5d25bb9d7b401c949585841ec066b2d25f9ecd2df1117b4c12093f8f2267b9
master sky130_fd_sc_hd__xor2_1 293 1c91082fef0ba16e0fdd95e508ec1d6eed7a0f7ae0c6100f319bb2867eaf0d31
master sky130_fd_sc_hd__xor2_2 1 b44d19003037594da630afd3c46713d203cdad12bea9efb4b0e8f59660298331
master sky130_sram_1kbyte_1rw1r_32x256_8 6 85d13c31c4f76d31850e956ebbebf24ef00b89fa1a246fb77f9b8461ceec8644
master sky130_sram_2kbyte_1rw1r_32x512_8 2 9c792421d4a8158393ca795e8b1f379c37d12aff136dd5e9b72acebb6686b505
layer 4/5 13859 8337e1d0628880c331f8f90fd68358a74eaa658ea49df36fb9301183b544cbc0
layer 14/0 21 5a218ac3585b91cc32fcf4d88f17814d0b866c5fdbda5e1501223f2d7802cf5e
layer 15/0 2 a56dd6245026611ddbc13ca38a5fbdf443ea3f3032cc17e3349edf25e01b8521
layer 22/21 2371264 184bf078d05841786a5f7779ed259e3734addf45760c17a5494bd3d9c8f95665
layer 22/22 682240 678396628079571cf4b9ef6713657b740a16e3e2ae97e4e877e85bd46bf1011a
layer 33/42 8232640 de0aada680084b3adf9cee2d18ceffb80b3759a6e28972b7210c494607e3693c
layer 33/43 10125440 539ac9832ee923df77be5c899bc968fb4309dc82e918c10522a3f3d4b4a06c0e
layer 64/5 234379 557571faa16cd587bf5e07e0e18af21075d85d9fdaf610338e844a55b56ee1f3
layer 64/16 241671 66c47dd177db16e60ece1137265ce81ddb38277b5988f41d8ecb213256edcd34
layer 64/18 8 f9642fcf4c05c2d3099d11741952585a293585c288fec654c6371cbd65a2b545
layer 64/20 357064 c11cac3c7686c736e5b37de39e609772053b475c41864e887c144d113d8d2d95
layer 64/59 234379 7f3e68ffdcf7b054a5e046e225dc365af56a387785a85d3c5c645ed4a138eb9d
layer 65/5 288 acf0a80ce8a9fbb385bbfde25c692dfeec129c004f417014a9500f59001ff8fc
layer 65/20 1618610 6eb045966bf2d1fab2bd6f037e5114bddebd13d7202f13615a0729c46e05157d
layer 65/44 582842 54d46bf679e77fc232f4a33350b730cb3ed72f3894a04b85d2dea6e7941d56fb
layer 66/5 19648 1155c373bbf3cb48d1a5559171a1602c4963e276eee516d0e13d43579e686be3
layer 66/15 942 0ff16a952c75278df49f8b6705fee1c4fd8921538254228838d0967c09552bfd
layer 66/20 3282796 a25a5bc8cb093153b6205f2a2c54686ac295f41b7b6d8be68cbbce379953f73d
layer 66/44 8202735 f306a722b324d2f1f04aed41ca23b4e45ad2854ed0dc5a27f0ff3bf236fa15ca
layer 66/83 3059712 d277d2c788cdf7d98cee483668a36c3a728975180fcd2b1e2c97c1bb8f3ab156
layer 67/5 581457 56bfee5f8ba04b2c83e0e4639b6135bf7bb63a97670595b0af416b5bbf8ac7c2
layer 67/16 750703 1b6787bed4bdca4dc7d26c73e3dff0bc47ebfb76f19505275e4f56e54f01033f
layer 67/20 6715140 c41b777c5edc1435dc996e74a17a0067951b0a47651740f53dbdca5012ef175c
layer 67/48 15527 2b8cf7187f051f52f98888ec274a1c02af9ec9f4daccae1f5940949ec236e672
layer 78/44 290695 b93587668757f6a3a8f0478e0fdf0e05d3b2ad6c87db4224ed8dba78bbe1c388
layer 81/2 174720 b2c7240cb48bd70520c40795349705d0a6db219bcf2842b54bd4214bff58f527
layer 81/4 392438 fe1880aa14a400720d023ff17b59d9ec595fbe682a44ddd894e0db4d939793c2
layer 81/23 94 7f4f7035d46a26d0cee7de6b3dd3787819f8f6d7e07190db4757dccc13950d0e
layer 83/44 4386034 61e2f9ffe160d6a2dae333ff8baf12a922e54bfc35cce397e329aa70ce496942
layer 93/44 1063853 361a895c97b3e552284e9e9f415862cc6d96f9f550aa8378aefc207795f04672
layer 94/20 721565 feb7b1ca0d7908e642b53786c79cbba08d091e2356d314bf1f4a231e70b00498
layer 95/20 970837 bd100276f55231988ab56a5fe66f6b5cc9fca77e86131d4c92a8fde502b3d9fd
layer 122/16 238341 e1249756b735c1c0f12f9500b2c04092c782a574a2f657b05282829c40a9b519
layer 235/0 1023360 143fb03b7a3a73c732c78bb591f4e932acdb901851d21cded1cb0666a2c17eee
layer 235/4 576927 1246ec5def47a870a7033f2b6967754ea01645ac035d37df2f0a69b4d2e4c54c
layer 236/0 44858 326c20a0e69f2cbba156784a5d3e976d48074d4caff0097c16d52ce46b4e3baa
