# Written by scripts/base_layers.py record from the released base revision.
base_commit ba3cd7d898b4c681728c2c9d8f992c5cd084ca73
components 119402 1ae0ef9f574c0758abdb9007301250886f3753f222a42a39d2f77e877466ad1e
master sky130_fd_sc_hd__a2111oi_2 2 9737391e708d14561d9e1fe519779e3a75f31be5aff05d3ddf6cb9434929eab2
master sky130_fd_sc_hd__a2111oi_4 1 448b477e5a4d91aca50682ed37e638b2b8fe33590701a8a3499762ba5777bb4d
master sky130_fd_sc_hd__a211o_1 16 6b837636e0c68bc5054d5d94d5d8acf5d35d3c796c5c9b0f1dfcdbbd4da45587
master sky130_fd_sc_hd__a211o_2 20 b7cc7f6bb78ed4b1a3f283e5a98ffd1be885997617f3aa9ac583d8d1c203243f
master sky130_fd_sc_hd__a211o_4 31 3424f3077ff1fd993e3dc14bf110e76edf52e0545c269f96762e7d179b6e4ea2
master sky130_fd_sc_hd__a211oi_1 30 95158d282230aa71796259706d92ba76e116cf05d08911b272911fdec3ca9fae
master sky130_fd_sc_hd__a211oi_2 4 ff31d361c05354b4ea275250eb1ef0989c618e54caf720c01db1545a8dd81405
master sky130_fd_sc_hd__a21bo_1 2 98de6e01e37a00a36ad199fcbf5595e37552ab8adf7271cd9c8ddacb45bb8f12
master sky130_fd_sc_hd__a21bo_2 1 842db53ab6c42e85d60c651c1858d0d4fe2778f2b9798ffaf7e961d9b1a131ef
master sky130_fd_sc_hd__a21bo_4 1 ecccb3b9bd1d14b437c0c48d9e58cfd4324a15c744148856ae553223c6ab9fc5
master sky130_fd_sc_hd__a21boi_0 25 1e2e819d12d734cd47fd747592a31ccc47700a450029f7f433eb7af10008efe8
master sky130_fd_sc_hd__a21boi_1 13 86152c4517dea621648068843001528859bef2d28bae86f9fff08bc19ff26bf2
master sky130_fd_sc_hd__a21boi_2 2 3f8c3a396ca8a1cab6f6d3961ad36a611e8dc37b8c5fe77de4e090ab955969ec
master sky130_fd_sc_hd__a21o_1 70 dc1902237113a38b33b37f0cd00529e535ae587f77d60e4f8169747b436487c3
master sky130_fd_sc_hd__a21o_2 11 3bb49c17c4aa0587010239ecfd056cac733d334ad3b3c62f8233767c4849a99b
master sky130_fd_sc_hd__a21o_4 2 7bf1a295e6e7a3eeead083888fe1fad0795b63765b34dc10bdfd61823da5e1bf
master sky130_fd_sc_hd__a21oi_1 854 1644179f226b553fc1412ff79de9b6f5ba5f11d024b414e6a0d75e131d5c2fcf
master sky130_fd_sc_hd__a21oi_2 64 3bca5298282b6d2762cab6304ff0bca8f7dfc2a1b49e0c36c1fef610e9e10d7b
master sky130_fd_sc_hd__a221o_1 169 f399c283ac09d5dae601cd11a58af5b2366212c2dda05f3b0f5d104fcd881b20
master sky130_fd_sc_hd__a221o_2 18 9df097926efc24e7da798bbc179f1b6cfa2171ab9899eafc84175513abb61776
master sky130_fd_sc_hd__a221o_4 8 521b2a87fe0c61ac56552cee1b98bc8130416f698751fc2a138ede06744985c9
master sky130_fd_sc_hd__a221oi_1 537 19619ebccc5b1b499082b1306071ce781d97be02fc009181c5ed4ae7c34acdcf
master sky130_fd_sc_hd__a221oi_2 121 7dc7f3c5e320874db49a6f3b9d8143da6048fb69b5daae9f0b17a647c5b70c8c
master sky130_fd_sc_hd__a222oi_1 70 1f3016ca372c0c87c932830f7391d31f0973e7f84f0a552c7f4e950a6a9586a0
master sky130_fd_sc_hd__a22o_1 3334 c7a6b77e395586be1b9c0cad4551a84417d1f7ae47218a7563f3e6e752db3eaf
master sky130_fd_sc_hd__a22o_2 87 6395a6bf2c6ea7332bd52b3db7498eed3985f1d889676d3f1ae1292965591909
master sky130_fd_sc_hd__a22o_4 7 1414c1975032ef5a341c51680e5ebdd567baac085a2d22aa636ba5c2bc27e1fb
master sky130_fd_sc_hd__a22oi_1 855 f474a3df51601c6a3d1d720ea4e7e21847b1a4627860ffe9b82293f1241329d6
master sky130_fd_sc_hd__a22oi_2 51 23ca7642e11949232e5cb1280979c9f51a067e0e94bcadf3197f25babf0e2ee3
master sky130_fd_sc_hd__a2bb2o_1 27 24b4b684d4ee8a41c4c192882d91ab38ef6aad57cab9905a14bb09212bca7f27
master sky130_fd_sc_hd__a2bb2o_2 1 e308586014af458e8063e986023ac832dd70296589b4a885089a9b12f2800caa
master sky130_fd_sc_hd__a2bb2o_4 1 951c8e7d462d07bc7c65089bdf9685b399a6273d80235f644f8e754527b1615a
master sky130_fd_sc_hd__a2bb2oi_1 37 4438f63642daef8559de279051c7f190d6ec64e04c3228e0ccc3b75fe25d4854
master sky130_fd_sc_hd__a2bb2oi_2 1 7a54388af0a5a78f2d3958085c15bc6b0185619e58cb59608a53352a775ffe0b
master sky130_fd_sc_hd__a311o_1 1 10990c1610b5a0152fce100828892026a2b0a9bcf857991af7aed94c457ef26c
master sky130_fd_sc_hd__a311oi_1 1 60945efd6f50e0359c5806d209497bf6b76255b465cc68ef38a37d02ff1b867e
master sky130_fd_sc_hd__a31o_1 1 bf81c3c4e25e24a7371360dc3b7e4de717237780a7c097baf8faa486c40a3007
master sky130_fd_sc_hd__a31o_2 1 4b3d8c2a55d4be645a8155e251142276cd8455b7369a5029a1b0f60192e2f8a8
master sky130_fd_sc_hd__a31oi_1 27 a1853a1796303fe9b814b6fda9a80e7b9ba022583f48a2ac056248457f591882
master sky130_fd_sc_hd__a32o_1 324 08dfbc74446c9608900d379766d8f5019c7d21c01928e10d2329d670333abb16
master sky130_fd_sc_hd__a32o_2 12 fe91273c27b8c976b3908fe723e55f522bb8d823572f82ec607061c937e571e2
master sky130_fd_sc_hd__a32o_4 1 bbc8eaeab614d2948375727f7f95e535784fa06bafaa5ab76bd01d657abb7c6f
master sky130_fd_sc_hd__a32oi_1 17 92bd997211315bee0ca159e014f6af4bbc34f5a83421142e8371a14381ac7720
master sky130_fd_sc_hd__a41oi_1 1 1563714270158901f132da5271eb7498530201768477df37725afeaac3fe6424
master sky130_fd_sc_hd__and2_1 366 a9c3f13b9a8827e3f2bb43942a7795f48c021315798669c0755d7204e7b1b5ad
master sky130_fd_sc_hd__and2_2 52 1b5f5b37764e2830bce793aed45cdfe847d333b6d127bc25293f547fb027a2df
master sky130_fd_sc_hd__and2_4 43 8a21747b32d1e06453547eadd8488de910d4de160343611deac8f81cf766f5f0
master sky130_fd_sc_hd__and2b_1 12 c4ef5394e089c79d34d12bed832c2abe1430ba882a46cf2a42d9773c27a1cc69
master sky130_fd_sc_hd__and2b_2 8 29a2bb0b0077081594d4239611d1a4be980af39b3b6afd3b74ec416d4934e637
master sky130_fd_sc_hd__and2b_4 11 060c744d70f638fdc09d15c408d618a2e769dee90a3078014c7ad561064644bf
master sky130_fd_sc_hd__and3_1 45 e3fc097980d795f2a4a6f2ae42d3fc3e9368754d7dc32a16c567f9f4bcf1fe05
master sky130_fd_sc_hd__and3_2 7 50286c04b4f40ed12d2f4a51b4fcf73338a99951df4d5cb8d4431ac536768b48
master sky130_fd_sc_hd__and3_4 5 083ac4b323245054c564d3777b6c7c072e23a226c82c2c302106b827fda14441
master sky130_fd_sc_hd__and3b_1 6 71acb1c697898902087a51f480cfb1a3313ce20c2fc429836295e8b40d7d7d43
master sky130_fd_sc_hd__and3b_2 1 4100b6200ad68629b16cc92ffc519b8a16894c0303b48a63de3429ab7fce1fa9
master sky130_fd_sc_hd__and3b_4 1 bd23e2637c44db0e5a0e33ad8b229f8bdc44589dd4e737cde38b2b5bfd3c1c5a
master sky130_fd_sc_hd__and4_1 13 53f93006413cba85f25db78d3451f9b0d185c9041ad6181ef90c59c1ddf42f5b
master sky130_fd_sc_hd__and4_4 1 2e6c0f9ca146f2b75aad32f785732d90e434cf3d46c7666e55e0e572e6a74d99
master sky130_fd_sc_hd__and4b_1 5 cbf9783f83378fb07813721a7deb5e94f7f35f00173992421ed0b7e12219bd7d
master sky130_fd_sc_hd__and4b_2 1 7446cbefde59726a05418f215da0608582829da24cdb7892ee6272c01628c1a3
master sky130_fd_sc_hd__and4b_4 1 704a628ca04b06961e98d2f9514eb114bb7ffa08fe313c9b2abc6f0d55f04b04
master sky130_fd_sc_hd__and4bb_2 1 2067540f149f17d92fe99de7a7e9e340363cc2fa8dc3f67c2ba1a0be07a351e1
master sky130_fd_sc_hd__buf_1 2346 2262e1254d9762386447e332ec673f9acdf945cde0de402b7aac2e68204280d2
master sky130_fd_sc_hd__buf_12 24 6a70c7e2835688c3e8be905c362d3cc0ed52bf87dcdaa76469564d965198c914
master sky130_fd_sc_hd__buf_16 1 be2e878def484d5dfca10e5eb11fec7c3164d4e5352d73673465f5b8b8252b4a
master sky130_fd_sc_hd__buf_2 2484 87e7fae95dae00f7e403a19d9fa27bee4fb06806a816e4a82a5ec705e7b93f96
master sky130_fd_sc_hd__buf_4 1352 5b8e3cf6e6eb6c9dcbbfee88b4a2ff7f79a2f57789335fccea38497d841ddc2c
master sky130_fd_sc_hd__buf_6 365 9eb8801ff9d56dca0b484d0e0585f350fd80e39a6780ccda28186d7b617042ee
master sky130_fd_sc_hd__buf_8 23 be5ef5d5c2ebf53499d5b0d4d485752b67b7944dc2bad48ba46e24742d68586f
master sky130_fd_sc_hd__bufbuf_16 1 ca5a3903d60fe218f9925be0eb0e2d838acfc94b09ce27fe980bda209223daa6
master sky130_fd_sc_hd__bufinv_16 1 fd8a2a5d03355595f5963636d6e3ed0aa51cb510058f902aa0276c62e7529e55
master sky130_fd_sc_hd__bufinv_8 9 b7302b64b7c6e72f8451db4b51756e03bb5a01ea252183a03279ab112acbdc1e
master sky130_fd_sc_hd__clkbuf_1 576 b55f98882a9666595720ee3d0c6f61551557f47542975f4e6611bd67f87cfdf3
master sky130_fd_sc_hd__clkbuf_16 223 d93438f1c8d50a359af4b708332009a5ed3352aaabdc5fbead39279a3bdf9bf2
master sky130_fd_sc_hd__clkbuf_2 156 6130af3259331ee7a6cdc79c0fbc112564f1501f1a669054e1ca02b68dc8476c
master sky130_fd_sc_hd__clkbuf_4 462 5b0d911dab1735d38a61f57a7ee48c0902f87240969fe0b7133d95a40833b527
master sky130_fd_sc_hd__clkbuf_8 218 dc9d1d4f6b5b2e46f0c0da20cd000737a39097adeef8941c5d9a1d55a8bcb33d
master sky130_fd_sc_hd__clkdlybuf4s15_1 8 84319912a789ecf9d20e13166c8864ec1f0ac52a4a13b1dc4d979139e3e272e4
master sky130_fd_sc_hd__clkdlybuf4s15_2 45 91ece47254a038a71231d1be0867ae4db568ad76945efaaba2c7eaa9558cae85
master sky130_fd_sc_hd__clkdlybuf4s18_1 76 7a7f8c7e111d8f1d3e926e180361e80f24b6a2d1905aa5511387f51dd7f96418
master sky130_fd_sc_hd__clkdlybuf4s18_2 108 b55451996a339362ae3fa85d7d4f55b11900fea385cf3b9e3207d3b9b4b973ab
master sky130_fd_sc_hd__clkdlybuf4s25_1 10 6890e551fafce3d66bdb0302debb69ccf2d0bc67c513efcbe604d4930c4f3e1f
master sky130_fd_sc_hd__clkdlybuf4s25_2 7 f5b218a2a27d66c7755f6b9ced02df4660aa3d43d6344d4890559c0a8c0bc5a0
master sky130_fd_sc_hd__clkdlybuf4s50_1 19 e7fcdc49ba4df4a238dfc24c649227bfc24adba4b1a7a8fc10b912b8e0402809
master sky130_fd_sc_hd__clkinv_1 54 94bb61d66af6c051bb1cb1fe7497a229b10c32d6a7ea515a9c8d4b04caf68c83
master sky130_fd_sc_hd__clkinv_2 37 7505bb810b48f657e7ae737835cdbf272ecb0b69866566edb2a803b15be4dc26
master sky130_fd_sc_hd__clkinv_4 64 50a9af85e6a698d7e2e4c0e8de9522747bd293040a0d1b161ebaad7024dbcb03
master sky130_fd_sc_hd__clkinv_8 8 b38928eb7980f281c9bac437784965d7373c70c172320525841b9d3fa40df877
master sky130_fd_sc_hd__conb_1 355 c9a6ae13cf2f1458857c3f9c7fd6260c7f97d6d01dd8cfc6e0116d9c87a7eae5
master sky130_fd_sc_hd__diode_2 130 6ef351fe3234e1dc24ac6e6bc3597b16b72d2a032b2d48959bec314a93ed2fe2
master sky130_fd_sc_hd__dlygate4sd1_1 1 eedf815b785d11282ed360d6a16a5eb9ef4a0d4b3c8e447547b9f74b4007bf17
master sky130_fd_sc_hd__dlygate4sd3_1 127 aba8f4d3ed5c2b9bf60bd0e831192e23b93ca54bed1446cdc3078d07602b9d38
master sky130_fd_sc_hd__fa_1 602 09b0e9a6bf996b74e2db1134cfa5b3e85dc5bf28e383821401b62862702cfb64
master sky130_fd_sc_hd__fa_2 719 d9a0a8844a40bdcaa731ec90c88ed876180973593a375060ab27c10dfe348cbd
master sky130_fd_sc_hd__fill_1 16543 32822f7e08808c2f42591618cb2603a68dbf755f5aaf9f727dee87bb4ee3f725
master sky130_fd_sc_hd__fill_2 14426 17d6d652f6ce7ec58302a3261caf5ee28aa7832f8abce9f528c7f296aef81a79
master sky130_fd_sc_hd__fill_4 11960 a1a7c7f844e37be17cf463a62b9e2b7cc52c0ccabfcae58c74777d6f95fe1862
master sky130_fd_sc_hd__fill_8 21557 e1bce454d9e8385baef07a3a14e9f9a8c88ffad1d18a007fe65fe63e570e8225
master sky130_fd_sc_hd__inv_1 3622 6ca8b8349ce62fa337297d8db500a6b7d8e6782b071bca903bc9542624c29f6c
master sky130_fd_sc_hd__inv_12 28 e1105320b671aac3f6715083494eee4094ef357c0e5f65f538ddcedd3221453d
master sky130_fd_sc_hd__inv_16 4 dcd6ac036973ba7f594d9133afd10198c3d607adf5dfbee7e7fa374c6f2677c9
master sky130_fd_sc_hd__inv_2 2289 e29b92a4bad81869767d0b69870784e7a9a41b9b99fb2de0991379385d6a82b3
master sky130_fd_sc_hd__inv_4 1094 5b1ae169e596270cc4acaa69658c82fa5f846aabaf71894a2f6f207d136ee12a
master sky130_fd_sc_hd__inv_6 586 8bc2b7a55e6e01acd63e49e888e1ce0c3acd94c9c7c513a642a58155f0cfef75
master sky130_fd_sc_hd__inv_8 284 7f8c16d36640a764373af9de4d5de16530c34820741f8754c1eff8484419e336
master sky130_fd_sc_hd__maj3_1 368 6171e6f1d34d25eb3a2a19c3020b71aaf0711da9e54d2b9d932a969168ac5893
master sky130_fd_sc_hd__maj3_2 14 e8727081df2d30e5389c05938df08a5a85c3f95a4a3b4220683051c1fde19f09
master sky130_fd_sc_hd__maj3_4 16 82dc9e12112774a61798043bb5c8313a213144ac9c582e9439e9ab7ba926093b
master sky130_fd_sc_hd__mux2_1 4 4e0957393e4e2374639cdb2aa797ab1d47be4c96e401c65ba2c06abb96eeeb85
master sky130_fd_sc_hd__mux2_4 1 d2979b0fe4f3d5c3afeb796d2d1d4610c7e3893f619fef331fbb22fcd50c137d
master sky130_fd_sc_hd__nand2_1 1449 5917d88ea124d1116d4df46c78ff4044ef41a578e3ee466ceb1889e232a16e1b
master sky130_fd_sc_hd__nand2_2 84 e1f9427c641ab46273f6c324612f977a6d143bbf3130cacecede624191f5937a
master sky130_fd_sc_hd__nand2_4 3 dbaf275fe0a514fe44961f06d6a4749a47e5d0e30cae940c696952d787c58c25
master sky130_fd_sc_hd__nand2b_1 272 a18742dd17ba741e448b5940f3fa2303652adfb08ac77714bc5f2300cf7876ac
master sky130_fd_sc_hd__nand2b_2 13 7c153d69a2d6a2aedb3a3b7a9c639ea79853acd2d7a27246194623fca0642a71
master sky130_fd_sc_hd__nand2b_4 8 fa0635a925be9136027b2859090abb20e779e32efdcebb054d8e75205a8902f6
master sky130_fd_sc_hd__nand3_1 233 83a0d91968c4249ce835ed06de787edb56fffbd4accc801ee613ae40d974f6d6
master sky130_fd_sc_hd__nand3_2 8 683edf367ac393f74ffe1bc6daf215153be1136627b75c3ae54616780d45522d
master sky130_fd_sc_hd__nand3_4 2 fc0188598ff3de987c2ae8924b3355dce1d9262df819d034e8b4802f142cfdac
master sky130_fd_sc_hd__nand3b_1 9 47262407d5df8675444795fbe2ff0325ce478e63e232480be56ac3dcfc3e8da9
master sky130_fd_sc_hd__nand4_1 68 f93b1aa52d17939b58ce253f3b8c337e54006f13f7d57440f16cda91e859c33d
master sky130_fd_sc_hd__nand4_2 4 47a974ffd51f0124a5ef6778c395c4c084afe44153e02264f8d1e1cf880df2ab
master sky130_fd_sc_hd__nand4b_1 10 5e3d87a5a73497bc8f4c645be7fb613779584e41296ec2c2707c9aae82aa0f8f
master sky130_fd_sc_hd__nor2_1 739 e5297dbda37774c3517fdf9b5bcac763144f0759462e494abb51f31a1c78a9f1
master sky130_fd_sc_hd__nor2_2 88 3042a98609656fede4aff5015db61b58366c19e74430eb3b0df814c81e632873
master sky130_fd_sc_hd__nor2_4 3 8861704e80389aafcb92b17e515b5b59b3dd849423b44fb8190c961476c45481
master sky130_fd_sc_hd__nor2b_1 551 32e17f8b877afa56fad3fdb0fb0d34b736c4da63b91f63e2e7193dd06912a894
master sky130_fd_sc_hd__nor2b_2 34 6ba695507d9ba19313657e9063fbec6f01ca793163be36352a2eb8a21a560897
master sky130_fd_sc_hd__nor2b_4 2 475940af497fb8a22927a41b6341bc4810c97bbff69ab79fd10fa3672c098692
master sky130_fd_sc_hd__nor3_1 178 833578599c4693adc9b1a743ea2aa7a7999bba6ac4664ad0930c7085acd5b93a
master sky130_fd_sc_hd__nor3_2 6 67c5fe6e7fa1e31030024b8aec5c842b99e24f30608e5244cf4ea12084cd9bcd
master sky130_fd_sc_hd__nor3b_1 4 f1a8380f1984e92533ebbcc1e19ad9a9caaa32606d5ea3576c6fe08d1c21ac67
master sky130_fd_sc_hd__nor3b_2 1 786689d12a696b37d479caaa8f0e2f009d1a5b894ce87a8162612cf845471bc1
master sky130_fd_sc_hd__nor4_1 27 cd64befd265ab6d2896ffd87e3189f939a951d0625f7bab88aaebc3d0c84686b
master sky130_fd_sc_hd__nor4_2 14 61deb316d16052e3706323eb7063441b5ae91536d2af467bb96310cf73da0d72
master sky130_fd_sc_hd__nor4b_1 10 bce2e38d0d8cabb15955bb93abaf80292aba747ff2611266acde0e38079929b2
master sky130_fd_sc_hd__nor4b_2 8 bb97d824479580e85ff5a25d028692bbf457b5335d1ade277fa459b3f25844ea
master sky130_fd_sc_hd__o2111ai_1 15 3ba55629f440eff3ffdebfeb3b4b08c7d3b8e066c37e139e86a4c60de0e3b950
master sky130_fd_sc_hd__o2111ai_2 3 158d18a6ded5ec6b87ee9a5638046eadea3dfa9f94b55badba2264795cb69872
master sky130_fd_sc_hd__o211a_1 5 bac61108ae75d46e7721207984441c1e3f44387dfa91070cba3f92a97f64dcff
master sky130_fd_sc_hd__o211ai_1 40 0e3af1b9d3ab9af14e6d13d88be7ddb62c22ae8976eb5acb36fa439cb0b4395c
master sky130_fd_sc_hd__o211ai_2 1 8a6710cceb0627097b35b8e6bc3528be1c9b83ce9fdd8e0556f79e441f0ca689
master sky130_fd_sc_hd__o21a_1 64 0a71ea10e0ec5ba1de4ee9a8a41d54c85d2e47c1124afb47d43e7d0467413824
master sky130_fd_sc_hd__o21a_2 2 8ee83db0bc69fbe5fe59d072bf07dcfc115c12b4ac8f423fd39e148380d3dc78
master sky130_fd_sc_hd__o21a_4 1 9e8816f4b0ae753e5612607b569411342c25c90ceca5cf0048f86bc90251c0a2
master sky130_fd_sc_hd__o21ai_0 773 81754906e69ed4f02f4527d4fd1e2b649d0891102185b4b13b641086648709b4
master sky130_fd_sc_hd__o21ai_1 558 d4561c3908059cf7f2bfca5f4f39fd6a9b5791015682aec1d0580d40d01d6056
master sky130_fd_sc_hd__o21ai_2 76 4646d3ab9f532c307fff5f873ed4f0d6d03c336abda581dfa8fbb7f0c7d8165c
master sky130_fd_sc_hd__o21ai_4 1 7e7d158d8e3c7d45de85c5cfdffd514a6156f2b19a969bb80722d78f71a43f66
master sky130_fd_sc_hd__o21bai_1 12 8342079da635baf47a0744f8adb2299e3457ecc81e6704899f24b6d20d0ea293
master sky130_fd_sc_hd__o221a_1 6 4ee1f31ac71513a07ad011e5dda92b4ae35da3aa08eeb260c7eac3a1b75e31f2
master sky130_fd_sc_hd__o221a_2 3 f980c373cb46595fcf4c241275171ac8c0c529b29a00dcfba17bac5aaf09f25b
master sky130_fd_sc_hd__o221a_4 1 29db3cdb93d2f3388ae33c6d62d4c7236cbf3ac7a5340783dea94f8e949a44bc
master sky130_fd_sc_hd__o221ai_1 1266 f91f68a03613c8a81ee12d9d76527eb16e482cf1dd0da4025357175e8e04d580
master sky130_fd_sc_hd__o221ai_2 34 fb9c52197ddca102c1fce6f6f997f4068c8f6810afda7a8693bdaf22c0f878a6
master sky130_fd_sc_hd__o22a_1 81 22d2f100377eb9cefb8df4755b7b0b5c5c95adde5d3aa96bfd25aa9483fc96cf
master sky130_fd_sc_hd__o22a_2 1 5230dc0db7ce6809decc2b631fe08947c432bdff2755a2bd3585a28abeb4b052
master sky130_fd_sc_hd__o22ai_1 852 ed3b85993b771f6958127d4e9127d5c1faf152dd576319f31b022f791b3b2ac2
master sky130_fd_sc_hd__o22ai_2 39 977a173d23f36d4c51d9e0b8299820eca2f145323c4b71ffcb82585df267d98d
master sky130_fd_sc_hd__o2bb2a_1 12 e4349ff31cbab289068fc0b5c9d79806139b5a8bb4da7f41d6fe9609bb7eafbc
master sky130_fd_sc_hd__o2bb2a_2 2 3a35833ad9ad8449f0ab790be98971315a8d44269b78c61c3ec07d1339ca1373
master sky130_fd_sc_hd__o2bb2ai_1 126 71063c7db728e5b46634b2172be87f1fc58ff4dc8700f88af633ac5aacfa312a
master sky130_fd_sc_hd__o2bb2ai_2 2 2d1a92625d0f67d1c725208e7af63bd06e9a6cabcb0047587957522d7206a668
master sky130_fd_sc_hd__o311ai_1 1 747eadc32d0975c0dd655b45776ce81a1474968a7344ff896eda1ad0aba3182c
master sky130_fd_sc_hd__o31a_1 2 48591c396ca8a44ccb506deb0cfaf1ccd077af8c86222d068f8ff3edb54a6acb
master sky130_fd_sc_hd__o31ai_1 3 7185894d4e774bc887da05c2f779aeeef341957bfd2e9b30ae941c80bd092d4a
master sky130_fd_sc_hd__o31ai_2 1 5367e4b2cf403c33d98ce87b6fa8f0ec11f7f37019359dc81dfd430755dc55d1
master sky130_fd_sc_hd__o32a_1 2 da9d1d097ff88cdf9c206f0d4747c3d8696102472ce8007f2e31757cc5e26538
master sky130_fd_sc_hd__o32ai_1 5 84e73616e6ded6e1fce8ac581262b0c13631ea309977bd41125a236dbe519858
master sky130_fd_sc_hd__or2_0 37 c15653d16acfbc93c9fbbd1e8f97b2b1c8af351a8c0b8a1b298c8acf0b80aae2
master sky130_fd_sc_hd__or2_1 26 a074b233b419c06865b8c327b57002e0c95082af213c63ae23b5416084170615
master sky130_fd_sc_hd__or2_2 23 dad576aad83e2f3b241cafc00c66ad6c8e9514f1d00ea5e6293eb7791a848a82
master sky130_fd_sc_hd__or2_4 15 04d3d1285d879acddd6670d9d3755bba7ed83fae90bf827b8e4281bc88d49a4e
master sky130_fd_sc_hd__or2b_1 10 2712317e5df286c8ebfaa318d5d7a73c0366e552af3b21e4075eefa6aaf74ea7
master sky130_fd_sc_hd__or2b_2 2 21f345e0e3d2f45e53c85748115dcb2a680640d51b75cbd1f5f86c806166ad5c
master sky130_fd_sc_hd__or2b_4 1 cf9a062b34ea6ed9bccfa3a534cc0f13cc9dd0cf3eaaec27e1b2f5b9b50c9445
master sky130_fd_sc_hd__or3_1 69 8f3afd927ea1d2012be905f3daef53614cf8d70dadc26323e894a309dada485b
master sky130_fd_sc_hd__or3_2 34 87f748d1f74036945dca51e9323688853af580ccaf88281f97ef11e5613139c6
master sky130_fd_sc_hd__or3_4 8 2b65b9db9cddeb1c8547efdeebc7b3325be362191db6ad6e05257ebea19b7d41
master sky130_fd_sc_hd__or3b_1 12 0e2d194a93c54e7bd12732caef1fc36bd2647f9c2e30b21811f0e58074154b09
master sky130_fd_sc_hd__or3b_2 10 c48fd91e86ed77db802004749730b0a4479b0422a22f1892630f1583c237e651
master sky130_fd_sc_hd__or3b_4 8 3abb38eb0d4261b70dcba074fb4deb05868c3d9241f775a112157ad0113f5ddb
master sky130_fd_sc_hd__or4_1 24 45453be376b6767dcfb1719ad948b2b64ce4eef7f1db5b977049b396697e5c78
master sky130_fd_sc_hd__or4_2 2 dd57db78bf76d76c78119a6b24516c944c33869162d7c7e021b67e2fd86712cd
master sky130_fd_sc_hd__or4_4 7 e6a9863dbd905d9cf5eaf60e578c31fe8fedd27744948307a0dcc4ad90ba522c
master sky130_fd_sc_hd__or4b_1 9 b006f7235c0b44e9a7b3f4ce3bc492a4b0fa1db815cf300df13892b71b3cfea9
master sky130_fd_sc_hd__or4b_2 1 5cb0d12ea0b8cba85a1fc8516317449a63043ebe909fc9ae7a6a8a4aa6f5a013
master sky130_fd_sc_hd__or4b_4 1 04a4a8fd265f06cc5d9e0f15dffccc474426aeeba760db87b576bde060ac884f
master sky130_fd_sc_hd__sdfrtp_1 1589 e55f6a00024e0dd5409393a89b7f44313f9996ad569904898d57f796f59ec636
master sky130_fd_sc_hd__sdfrtp_2 138 5a98e0e8dbec052ac0c62a8e3681df4b48bef111c6f6167fb02532acb4fc25b5
master sky130_fd_sc_hd__sdfrtp_4 13 66b2aa58028e4122083a14899b8c8b81488c64465c2740a7aed4e0f9399645cb
master sky130_fd_sc_hd__sdfstp_1 126 b62c3654877fcfa7409c32c9f87a809e180e58b3a53196b9d72ef7d9b8eb59da
master sky130_fd_sc_hd__sdfstp_2 18 6d65f2fe7aa4e4729f6112c3be0ed5577fb8ec5999499a0eec7cee7641a11f60
master sky130_fd_sc_hd__sdfstp_4 4 e275e21e78b35ee4705631e9ff6e3f1ae921c38fbf3605a8624d7d31c1bf3775
master sky130_fd_sc_hd__sdfxtp_1 5300 990d7e84882fc711f9a481de28f62a4b4bbac84207dc5c7d2cb16e0c5bf8b656
master sky130_fd_sc_hd__sdfxtp_2 426 ce29b59b40eaadf48982d5a3a271d80e6c29704f8d1cc3cd635f66ae619a5f1b
master sky130_fd_sc_hd__sdfxtp_4 29 772fd7fed5da70e4373ece5ce641b5ab92e77b87b1a7aa071e72255cd8752940
master sky130_fd_sc_hd__sdlclkp_4 747 dfead7944d7155dc3eeb4e698450371ca076c082bbe14b7a364af55c7f789605
master sky130_fd_sc_hd__tapvpwrvgnd_1 11669 66d22c4e859e5f014df59a7254817117b411607d0022c2ab013316060625f221
master sky130_fd_sc_hd__xnor2_1 103 5fea229b32d6cf133d534b2508994315382c565dfb8f217ac5eb412e5259a1e0
master sky130_fd_sc_hd__xnor2_2 2 a6a6493fe8fb66e4ee13ae16b0e38c1593386f15f9badaedf2451dccc5eb4528
master sky130_fd_sc_hd__xnor3_4 1 29387b920fa7f53fefc6868fcd81c5d8fbe6fb2ecc8c6aab8df7b6865fd9fe61
master sky130_fd_sc_hd__xor2_1 262 8615b504fa1b3790a3ac4d45df60ff45e12cd365183359ecfd3901e52702aa70
master sky130_fd_sc_hd__xor2_2 5 a53b2ac09de66207e8609229ecc8eefb48f7793b3cd31b7c5066abc5cb0266bf
master sky130_sram_1kbyte_1rw1r_32x256_8 6 85d13c31c4f76d31850e956ebbebf24ef00b89fa1a246fb77f9b8461ceec8644
master sky130_sram_2kbyte_1rw1r_32x512_8 2 9c792421d4a8158393ca795e8b1f379c37d12aff136dd5e9b72acebb6686b505
layer 4/5 14675 ffcdaa2784047b06e247a4e08bca9470b63304db09353eac84777e68266cff04
layer 14/0 21 5a218ac3585b91cc32fcf4d88f17814d0b866c5fdbda5e1501223f2d7802cf5e
layer 15/0 2 a56dd6245026611ddbc13ca38a5fbdf443ea3f3032cc17e3349edf25e01b8521
layer 22/21 2371264 184bf078d05841786a5f7779ed259e3734addf45760c17a5494bd3d9c8f95665
layer 22/22 682240 678396628079571cf4b9ef6713657b740a16e3e2ae97e4e877e85bd46bf1011a
layer 33/42 8232640 de0aada680084b3adf9cee2d18ceffb80b3759a6e28972b7210c494607e3693c
layer 33/43 10125440 539ac9832ee923df77be5c899bc968fb4309dc82e918c10522a3f3d4b4a06c0e
layer 64/5 233097 9efebbf8ce0e99c604d321af3ddbbdc97208d0128eda9fef54ffba35f854da3b
layer 64/16 240199 91de332292e1282b556fdd63b4db741eaa69034a817f505a9dc0c1a5e4bc3f02
layer 64/18 8 f9642fcf4c05c2d3099d11741952585a293585c288fec654c6371cbd65a2b545
layer 64/20 356532 b687a37cf731a45d7a851574609fe03524584b2c5d25b1976fa4cdf20e0c23ad
layer 64/59 233097 d73765dfcfa32450a2646df211ef7b55d265b43da1b04113c4e0c872af5c0c6a
layer 65/5 288 acf0a80ce8a9fbb385bbfde25c692dfeec129c004f417014a9500f59001ff8fc
layer 65/20 1613894 41fc08090e318668b6b9328bffd7d7754dc464d14e5ca414f6d61af3eb9d4fe6
layer 65/44 582842 54d46bf679e77fc232f4a33350b730cb3ed72f3894a04b85d2dea6e7941d56fb
layer 66/5 19648 1155c373bbf3cb48d1a5559171a1602c4963e276eee516d0e13d43579e686be3
layer 66/15 710 50f70f50760165d200a00320b441d7cd0b5ece37dd7dc30fb6cf9914e2ab5935
layer 66/20 3280300 4a92ff9c2268027b58de8bd5c3dc9ede943e5db4095052399a8e448570b76692
layer 66/44 8165416 24bb88699cb482449f3f91df446e5cef3a29e35b10389dc769cb70b0a9bcbd07
layer 66/83 3059712 d277d2c788cdf7d98cee483668a36c3a728975180fcd2b1e2c97c1bb8f3ab156
layer 67/5 566429 655e1ee2036e8b7a5df383b1d5e380893d7f8d3d25eaa3bacfdfe44dd599594b
layer 67/16 729304 5c2b60d88f5696e170f0f56e126c278b5b1c79af3e6ec311344cb76f82651843
layer 67/20 6701680 198452f99343a96213e583d4aa560a20d6fdf9aaac7458432e6a711336a12dc5
layer 67/48 16415 28be4302e1be4f063b4b24729023639677759be98582ea26497f80876236d7b5
layer 78/44 290309 70d6f32821389d2a18407e263a2eded6473da65b109ff0429ce5e7d96e217851
layer 81/2 174720 b2c7240cb48bd70520c40795349705d0a6db219bcf2842b54bd4214bff58f527
layer 81/4 391906 509f1d26e49e9df1474b956236e1f72a24c9a52126d695707572fc240a416113
layer 81/23 130 6ba14dc40be2deac105bd3130d6ada4f6d2ab7525dcd4109196d2c9e320feca5
layer 83/44 4385111 fd6fb553390ae3e7f958dd8e468fbd6cc38ca594806b19219c5980fbf6593282
layer 93/44 1063321 e67d17e0d1f80165124d3fb3c3e803f36600a0f97dc6c0b214a8f0ce5f36658e
layer 94/20 721033 97edc994be3340a6cf8777d1d4eb75ca28897bb0c215dd1220ea24a76184f0d5
layer 95/20 969218 57d9f36d19eee55485b8ab0d63dc8190a790b880311e6c0480b526e1ad7303c4
layer 122/16 236719 50df144899ddbc01bb03d95152eec9ea8ca22424f51cf063e30a7bc263ff0f2c
layer 235/0 1023360 143fb03b7a3a73c732c78bb591f4e932acdb901851d21cded1cb0666a2c17eee
layer 235/4 576395 e9f17f08e302a9d11173a9629e29dc282b8d4a91e40fdd1de4c2faac387426da
layer 236/0 43239 26ad4963aa79531d9c75cdc6768b0b52d595a04558293983afec1c78936c1fe0
