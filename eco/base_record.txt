# Written by scripts/base_layers.py record from the released base revision.
base_commit 00463f7
components 120130 37e1d30043d967fff43ed8cd48abdb7caabd52b6927a08bfc51c51062756c6da
master sky130_fd_sc_hd__a2111oi_2 5 faa45a860ec45fdd85279157b60173fc51b5544c644886e63e6844637b25af15
master sky130_fd_sc_hd__a2111oi_4 2 8c8bfb557bc1625b7ce197f65d8aab0e5f60e1cebf97f47878a262472896ecba
master sky130_fd_sc_hd__a211o_1 10 a86cd1bfa976033858426d80b53a983a4de45e7080d1116d560b0c61bddeec5e
master sky130_fd_sc_hd__a211oi_1 53 e70edee83738bb45f9a5d4bfe46c8f9948607d8a9308ad4b3b06d6027e108ad0
master sky130_fd_sc_hd__a211oi_2 5 d6f5bce77683b1927917123eec833468cdae5f1161f3b46599627e7e2fa3439b
master sky130_fd_sc_hd__a21bo_1 5 03164def03b1e34a07ccb7a31a579aef7040068d149d5824bc07e7234c20c2bd
master sky130_fd_sc_hd__a21boi_0 21 11ba35615ad15d025198cef5d1eada6335e46f1332a3bdac3ff90ba953ae169a
master sky130_fd_sc_hd__a21boi_1 27 d0b32146e3b4828788535a2122bed38f5fe6d01917a3771397df5e27d51ba308
master sky130_fd_sc_hd__a21boi_2 3 834a58c9932e4dbfb3939192bbcddbe4dfd1015ce724c10a0066c2ab6386f90e
master sky130_fd_sc_hd__a21o_1 72 ed06f8c61e69eb610076a39707a5e4eb83a718ab17aacb113f5b57d5fbc53061
master sky130_fd_sc_hd__a21o_2 4 edc5367a477afa30a20e679a06bf217ff31d173c9a28ebe9388f88073e289a9a
master sky130_fd_sc_hd__a21o_4 2 c0121bced69d4e07b8132818e917b4d80930296a5328da1ccf3a3bd6b851ad36
master sky130_fd_sc_hd__a21oi_1 710 ca0a8614db254046b8d2f4e2b7931f13188e428ad45d2ff360213716577cbf1c
master sky130_fd_sc_hd__a21oi_2 58 39b77cc02c900abbeae4d5ae2b22147fdd91624009fc4ae8e4e0d2c8b988cf8a
master sky130_fd_sc_hd__a21oi_4 1 1f6e1f28f0d1c7c2d7287ce30e676b9f31acd2a62c93d8ccb074473bfe2b18a0
master sky130_fd_sc_hd__a221o_1 214 1ff4f755e2045f594bdd6307e013b8a6ee645f8d74a412f070d7f45466fc9923
master sky130_fd_sc_hd__a221o_2 31 75bf2ae2bc4f11cef0cddbfc151be82250e1675d7e6b47bb665b21eabe7a9706
master sky130_fd_sc_hd__a221o_4 3 db2f9c56dd166ff6d28dc0127bfd0999accefd249157b4d5a4d403b0eae58a9f
master sky130_fd_sc_hd__a221oi_1 653 f857d1060e96a7a5778323ec3c98214a35080c05bc3e2a4186e5ffb069435ca5
master sky130_fd_sc_hd__a221oi_2 72 e77efc7f16e4e155912a2114798b9bf476e0baacad876d10f674f55afa141c8e
master sky130_fd_sc_hd__a221oi_4 1 c3c9ff9910a3ff22bdcfe546e0e06fba9d3002cfb0df2b13060823ed8dc6e25a
master sky130_fd_sc_hd__a222oi_1 49 47c470d13c4583ad2c7e1cf3935c3059f3bc75c923ca8a0e59f2c5b99e473286
master sky130_fd_sc_hd__a22o_1 5119 a481344e1ff0e385de984a707a11718cd46f6dc00615224f0bd7df721d3c552e
master sky130_fd_sc_hd__a22o_2 115 e4139da369a1eaf3b801e63bca38080058d62b7ae35136fd8531547367873bc4
master sky130_fd_sc_hd__a22o_4 8 e4f03092e12a7570c9863c022d88368c738fad6738f8c5f89efd719d947c73ac
master sky130_fd_sc_hd__a22oi_1 902 d82bcebd835f116e4fc8fdda19e362514fe5149dfe17a107929321d32f92571e
master sky130_fd_sc_hd__a22oi_2 76 ceb18288ae2699935a812c8136e9c307560ca517e017e9d6f33680c828ea1e7c
master sky130_fd_sc_hd__a22oi_4 2 e8e87b196db81ff1c41c67be604b6d5e19855ea5b1e6ac0cbfe3f1b2d36ff3f5
master sky130_fd_sc_hd__a2bb2o_1 28 24770b6e50be2bd302b35e22f187328527e52915916e23820a2da979d066efa2
master sky130_fd_sc_hd__a2bb2o_2 6 5134790e7474c3636083c14650454afea62974475d896a86a833a4e478b6c7da
master sky130_fd_sc_hd__a2bb2o_4 2 19d2be09553c1edb167f3a7b8bc973ca79e7a3cbfec18bbb86920d50ae42cad3
master sky130_fd_sc_hd__a2bb2oi_1 57 21e27b2c41bfb1bb7c14153f4c895d154fd3ad5c94b66c685e5d0cc0c3279c19
master sky130_fd_sc_hd__a311o_1 5 ec3afcd722ae9f37985ec43f93fe94c07b720d68431903528bc31211270a601c
master sky130_fd_sc_hd__a31o_1 4 89cb10b794531a6c321a608eced6c396f86fb76a731b7094779d3aac4abe535d
master sky130_fd_sc_hd__a31o_2 1 86e7504aea005192b1390c0cc1475e39be329f5955e157b681339dce34dd5f97
master sky130_fd_sc_hd__a31oi_1 36 534843bbf0a5091e433f9c62221c8d117e6b1b41e158c925ffc28eed5bb7ae42
master sky130_fd_sc_hd__a31oi_2 2 336cbba5bcbf5e5fe3006f503e804629751632be52fce47aff69e5ce37f45b83
master sky130_fd_sc_hd__a32o_1 287 fc06f383f46cbc94b56fc61982726a4f4e8a9c53873f919e5be81601c6c427d4
master sky130_fd_sc_hd__a32o_2 3 8a1b3dfff07869866e7b71041ea509d33457073e9f1b23da7b24d2a2a97cf250
master sky130_fd_sc_hd__a32oi_1 1 6ca1812a3dc24c50bfb5fdd86b1a1c2845d96da8d20e767f8f8dc325163498ea
master sky130_fd_sc_hd__a41oi_1 1 679e86935c994ef8024317035574c488176a7d5d369f4987bf55a6aa03229927
master sky130_fd_sc_hd__and2_1 304 65cca059636a3224d14e0eea3d89e6e0a5dbb6e5902a17f1bc7bfbbfe9b4cf65
master sky130_fd_sc_hd__and2_2 38 887604ef83b047f2f4b4d3e0034309d9aa7d0abde993022431f160b14bf9ad26
master sky130_fd_sc_hd__and2_4 38 a7df0bd4b7fcac9d2393e8f4774ac4a8d5df6d1d4da12117d78bd99b0769f0b3
master sky130_fd_sc_hd__and2b_1 1 28fce62ee3945c92e981d3cc0a37f1141311692e4b7faf9100e8bd7a2453631f
master sky130_fd_sc_hd__and2b_2 2 52ac94a3e5366cf47eb7429cd302848077612d9ab8ea32702c8edbdc04f44ed4
master sky130_fd_sc_hd__and2b_4 2 899d2862ab0f8cbc827c1627b085777dcb30602173d90c22fd257b5d2f3545fe
master sky130_fd_sc_hd__and3_1 23 afeebe5eb7e8cffafe1e95e6587feacf551c4c2c7b9ddad4a40816d761896e34
master sky130_fd_sc_hd__and3_2 5 9a9c12ddb087cae67d82e25d7f58f3b95c4307ad6f01ff1ccb27d6a574d32bdc
master sky130_fd_sc_hd__and3_4 1 9e6bde9f381c08c7532bc6161e1deb9de4a93a0f5b1953752c2cfa6f8ad8ae87
master sky130_fd_sc_hd__and4_1 7 afae120b93b1fa3dd0dad926abbe49648f3b595c2f068a1d67f493936090a386
master sky130_fd_sc_hd__and4_4 1 3c4417f28d0cbc4b9b70b8928ad85d0da809befccb6474bec9bc45ea8745f106
master sky130_fd_sc_hd__and4b_1 2 7a5e4dd43c6b64469764cf526f8e06c58229106f65c66fa38683589ce1c6b170
master sky130_fd_sc_hd__buf_1 2640 d1b06f93677751138ad08d1d3177f237c0fed6fe3a0f18878e7fdb1c702c9c43
master sky130_fd_sc_hd__buf_12 11 c071aa89d64cfca51d150c89453f9fd734059470edfce9fa395afd18bf16aa77
master sky130_fd_sc_hd__buf_16 1 fb85ec362c41301c884e9b089fd2405e33fa94b253314ab9388e34ab3678758e
master sky130_fd_sc_hd__buf_2 2537 ad8e0462c4474069422d704f405e8317c90d63207259fb30ab3ac8cfdc12d0b2
master sky130_fd_sc_hd__buf_4 1396 a7df246abc2a4009135be7258a7946b493650288cb10c17d95a1046d066dce5f
master sky130_fd_sc_hd__buf_6 469 1acb11be3abbd57e04978583c32c39fb55d23a6ad5e5f6a8f5bce134f27ef66b
master sky130_fd_sc_hd__buf_8 25 4e06bcd0c7610f8445c8772d36a5386b5726391c6270ec71d9e627ac740babb2
master sky130_fd_sc_hd__bufbuf_16 1 37f7367d7ce6179b9bf09b514964c823c1cc176aa8524ef72d3ff161df7fc8e9
master sky130_fd_sc_hd__bufinv_8 4 4e0d8af2d67f6efb0b514c0ff39fe70086eb9fdc5b279a1d0fb9b5f9247a0f78
master sky130_fd_sc_hd__clkbuf_1 506 228876778f5e595e289f796c6c88dd51ee9733bf1454a9b0f8d02d3a0e369571
master sky130_fd_sc_hd__clkbuf_16 431 462fda688cae1d0e7d4b62d448face4a41a36c4cb174038aa6ede0328cfd451e
master sky130_fd_sc_hd__clkbuf_2 96 d9598ee2328fb34f39d9852c6d758209d63c072f8114ecbc1319ed35d346af6f
master sky130_fd_sc_hd__clkbuf_4 361 a14a085a27f117729a5d32071b378ca9999e1c4b216bc0edb46b89601fdccd90
master sky130_fd_sc_hd__clkbuf_8 130 3552eb78452b69151f7d487adab962f4a98ff333ca2344a37ae1eea745407984
master sky130_fd_sc_hd__clkdlybuf4s15_2 1 a7aed78f757d19d904592a7728ba4f5bb37ed6e8e1b3d4d7084825c1b387d854
master sky130_fd_sc_hd__clkdlybuf4s50_1 142 b5971f958abdd7e716904769158636f7b4826d9b0aface90e16823474952cec2
master sky130_fd_sc_hd__clkinv_1 67 004cf44c4754a90e45fd2433747776ea6f68f5295be05d2ca9575f7be05b560e
master sky130_fd_sc_hd__clkinv_2 32 1e631aa117317a9cc44c179444e1dd085da28501a1e2bde73ba0186af80c2a3a
master sky130_fd_sc_hd__clkinv_4 59 7048e9af14a3712f22de419d7210cb379390530761790bb84e40c9936eaa2794
master sky130_fd_sc_hd__clkinv_8 2 281033678348ea23317cc5af8f11cdec59e23ec02ddbc282199d1c1f9e05f62e
master sky130_fd_sc_hd__conb_1 471 b52eb17531abb2a5d375a818f37cdf8e9eaef8f405c79bba6fd2278051c982b0
master sky130_fd_sc_hd__diode_2 81 2c09a5f90298f4736abe9cfe29c932a69daefbdb9b4712849443d153eaf741fd
master sky130_fd_sc_hd__dlygate4sd1_1 2 54204f7ba979715c70fcefa363ab40978a0843a101324be7bdce23b862530956
master sky130_fd_sc_hd__dlygate4sd3_1 1 369223a4d40efdc7e7ebbba5f7ac390df4fd6f47bdbadad4c731e378c46dcdc7
master sky130_fd_sc_hd__fa_1 549 6d9e12a49136178a2282f951d44258956d467c15844c6cbb36dd4e6014cf9820
master sky130_fd_sc_hd__fa_2 741 5f4a65b80304bccc9d9aae4e3bc7026ecb760b5f6b4ed8bec3781670b03ac22c
master sky130_fd_sc_hd__fill_1 16519 e9c315aa5f885e81b85cb602e0982a363f6cfae659644fce9a07d50956326391
master sky130_fd_sc_hd__fill_2 14416 4f6eebeae8311d927e6b86756854906f700c25481af7a8a466260c15829921c1
master sky130_fd_sc_hd__fill_4 12019 e321cdbee35d200dfea68ab657efe2333cda343493a0b2162c00653c21eb2e2b
master sky130_fd_sc_hd__fill_8 20702 f79105d110aba90aa7ecaa0cde09a08324f2a32bb0725c382de9dc3cb6a9011b
master sky130_fd_sc_hd__inv_1 3984 10d0f5a553e071e6d4dff526c4e545fa35b6dba81ba858b4226c69d663ef8817
master sky130_fd_sc_hd__inv_12 54 3afd70f0cb1dce6d01df0175f0b5f5deb7b51b8b7d884c2529e6bbbb5a7294a2
master sky130_fd_sc_hd__inv_16 2 8d1d90237def926076e8cddd24744b2b08c9f378c808ae026f3f44b7e97b9e18
master sky130_fd_sc_hd__inv_2 2598 e7db8664314a20aa467e3b42bdeee9aa301e6adfbe8d36aabe0bef0fe0716436
master sky130_fd_sc_hd__inv_4 1175 b984083934067dea60858183aaf0bf35fa7501a95864f9034b768b9f7dfdf913
master sky130_fd_sc_hd__inv_6 550 0d405d314ca15d0e15293dc1baa6138a9b9584df8133745049e519a9147dfdc5
master sky130_fd_sc_hd__inv_8 346 09c0dd96e53930283854fa8d044239f05d1e67acdec864461a199c20a33e6190
master sky130_fd_sc_hd__maj3_1 122 5fc91c22f894f9e481de5b6dc8889839cc155eb150033afaa3de38f229daea16
master sky130_fd_sc_hd__maj3_2 27 e2317b4eb44c6fb349dffd37c8307209c9646d60531988f0209e193ae92480e9
master sky130_fd_sc_hd__maj3_4 7 e07569c01cc889073f42de19462903e7a40ff5a32173c7f103ef7b372b329512
master sky130_fd_sc_hd__mux2_1 4 5538ad860925002f742839269d17da7f6819ac50f6499143969466f30f9b63e8
master sky130_fd_sc_hd__nand2_1 1354 e6100064320fc78ff0706d333d7d8e31072e59461ea0ccfe421efdb4d6c44369
master sky130_fd_sc_hd__nand2_2 79 742f3a454679a5715c60896968208aa78734f1509524d0c2deca3da46f0857f5
master sky130_fd_sc_hd__nand2_4 9 35bd36533455a7c3732395d8eae4009ff6a041e3a2d8ffa0318c0d00ae7c4ec1
master sky130_fd_sc_hd__nand2_8 2 cb3642d7d3e3f33d3b7a4cc5266841b560ea58949426c1bdac4a0354f63a2e04
master sky130_fd_sc_hd__nand2b_1 141 47a0da2e0f3b1b0584c62104a7cf686e136d81f5cedac5126958fddbb9de9770
master sky130_fd_sc_hd__nand2b_2 2 fbdc8ac16c961f4564bef573e94b9e235f3e54fdf47c6a671c92170a8a3aa07c
master sky130_fd_sc_hd__nand3_1 284 34ef4243c2d6184f82ec0fd9d6cd3f9823ba80987a00bc5d756943e39ff6bc92
master sky130_fd_sc_hd__nand3_2 5 235d970a8c5ec660aea3c59d177cc6563e8667977b5fc6a86d1d58007f18ccd3
master sky130_fd_sc_hd__nand3_4 3 1d5cbf1abf8add15fc5d796cdc4651901a0bf18a62d1a94667a5b80093af0bf5
master sky130_fd_sc_hd__nand3b_1 16 b2dd56fac802773e5b8abdf4151cfc36bbb79407dc6917df364701ea980bfc51
master sky130_fd_sc_hd__nand4_1 83 dc2c3c15225255038d8ae86f87456a706153f4f56abcde9f105335c02984457f
master sky130_fd_sc_hd__nand4_2 4 08a6e2df9027da61b721af8ad1670cc207cba44b2a18c1bb72f3e82f9e05f660
master sky130_fd_sc_hd__nand4b_1 9 29f1ff88121498941c65954eb0de6df75299b4f7bf0a2503ef9e97f161d080aa
master sky130_fd_sc_hd__nor2_1 799 21ee3b255d1a8baff93294096e9a78d2a62dd382dcda51e60b35d9da4376d360
master sky130_fd_sc_hd__nor2_2 83 a926b39e55f3f83e45ef01f91b56b9cc0b7d0aea84cdec5666030820a5db6b8e
master sky130_fd_sc_hd__nor2_4 4 f1b682eaf7ac62306f204657f2ce75b4b3e80647a5ce378712a304f4f505c7c4
master sky130_fd_sc_hd__nor2_8 2 eaf2122ca30cff7041900cf9d513e6d13a459f4a82ed2ca0a68e1985e39ecf55
master sky130_fd_sc_hd__nor2b_1 521 f1280c8347006da30185f9f9f1e48cfda05928c117a37fb96721f87fbb2a5012
master sky130_fd_sc_hd__nor2b_2 28 11c7b36aa908e6ca43ae30261664711b256d3af51b2d55ec248f381a25539213
master sky130_fd_sc_hd__nor3_1 177 b651d5ae454675b8c00a42a201b9a299d1525d5a2d4ec78f510416f9c44abefa
master sky130_fd_sc_hd__nor3_2 6 928f66c64fec5a1596c80ab598707d0b597d677574cd62dae9e89842af38c91b
master sky130_fd_sc_hd__nor3b_1 4 98e8a8186f0869bce828e8e685e554cc56352f9df5de61570fa6e8e2ba3024b9
master sky130_fd_sc_hd__nor4_1 37 02c2993d5f0589fcc4a5cbb753d79aa21b87064fdd869b32cad37786d93fdbf6
master sky130_fd_sc_hd__nor4_2 8 2c8970c80e3452ccb0c4f4c5b8c26e7535ed5971063355b6d57e8ebd2e18dd34
master sky130_fd_sc_hd__nor4_4 1 126bb7045bc8f07fc9340763ad39cec1658b3d2205793ab394863a2d25442a1d
master sky130_fd_sc_hd__nor4b_1 6 41ed9a4fffc5ba4225aba94c3693f5367f6b0a14d5cce4a33acdb948a9bc9fbe
master sky130_fd_sc_hd__nor4b_2 3 476b953b4bade7ab82f377bf1dec27d2043a5787807cf73f32a42c0521548a95
master sky130_fd_sc_hd__nor4bb_1 1 d686dd489e94b6ca16d9d806b6c0cc2321304e6dbb63b13d1b74a2b1913e95a5
master sky130_fd_sc_hd__nor4bb_2 1 199e5ad00a18b4f91683cfd0888d1fa4f26cde63bcc2ad2d32c1fcde5b67df8c
master sky130_fd_sc_hd__o2111ai_1 2 90e40e32c0445f017dfc92961fec0b3489e8e93139c3687b71563fa8642e92be
master sky130_fd_sc_hd__o211a_1 7 7a3e7388703ae24a5d572688f3693d94d94a6c7184f4e1c4cd3a4ef00acf6ebd
master sky130_fd_sc_hd__o211ai_1 81 0c8ad7915695010ac7068fdd50352f5aa0c572821e3cfe529c97d93acf1dffe0
master sky130_fd_sc_hd__o211ai_2 2 21d2edd3a520d4c9cd094bf337089fa27c89d75faf154c575e113956c9d45e69
master sky130_fd_sc_hd__o21a_1 45 996848f8b8e936593904eebe73c4ed82ffc3cd7342a70e3cb4fb40f4365a57ae
master sky130_fd_sc_hd__o21a_2 5 2d7ede31aedaa03413141299b8af9cb391bdc9cfb4ab7d3c3826105f31022acb
master sky130_fd_sc_hd__o21ai_0 526 0a72c116a9fd0499f7159841fe14b912b26cf94e442e9a2cdf8e56b6804a088c
master sky130_fd_sc_hd__o21ai_1 503 4630afec25a9f6a5a67fc85698d89caca2f5a71d084ef2140fd9e88e9c374b09
master sky130_fd_sc_hd__o21ai_2 50 f9c1f15da88027e2d3cf5ed0ba48bd09f87a5a04f4cdc8ddc2f271e7fda30463
master sky130_fd_sc_hd__o21ai_4 12 bce11a1b379880fead4aae81d46cfd43a4d37adce8fc470972c6ae0548b6e0a6
master sky130_fd_sc_hd__o21bai_1 14 f18075556ccf94b999d0d62a879b1fa53a4c364dd982c605126a3584e93cf32e
master sky130_fd_sc_hd__o221a_1 11 da0e7da9cf389031bd9f16e5da2c17c4d34d7d81bd31d5e96aa515b7beb55b0a
master sky130_fd_sc_hd__o221a_2 3 8b3adc88f425ed6016623ae8786d361e27a0ced000f22d4af662321ba68d08b3
master sky130_fd_sc_hd__o221a_4 7 0d62152e9d94674583161d87e083eb7c2626a8ac58318faf2926b0ec07204a12
master sky130_fd_sc_hd__o221ai_1 1354 c6b124ffa0bd47ea426b4b3a22cbbc94815f9e5046508b9c3aae1fababa7ea88
master sky130_fd_sc_hd__o221ai_2 23 a1677d10eb6c5edf42a39b1a7becec50ce5b133a4897ef50353554bf980552bf
master sky130_fd_sc_hd__o22a_1 67 69d2b2be4137718961002674190078c1ab8796533c8115e8363c21d5f5eb3813
master sky130_fd_sc_hd__o22a_2 3 e1143ba9877ff12bc69be1872f453f1931a9a7b2309e9b0a6ed1a234983cf922
master sky130_fd_sc_hd__o22ai_1 867 78d8d6c3efe9f5a477b921e88c175252f26e2f4ee87e2177eda94d71da88b2ec
master sky130_fd_sc_hd__o22ai_2 30 442208e853a36608840980ec18d563c92a00f209a210325e8b49a28231944d23
master sky130_fd_sc_hd__o2bb2a_1 13 7088198a7f7d034322ece3a1991eba7eefcb2385611d39cb64f7af28af064670
master sky130_fd_sc_hd__o2bb2a_2 2 597cc903806cde99ae77eab3c3e3476f68965feb0136e6f24c2d6488e6025f46
master sky130_fd_sc_hd__o2bb2a_4 2 29c893ab8143956c865e3129cd0999b31f5b5500e7b7e1e886dd796dc4035c6d
master sky130_fd_sc_hd__o2bb2ai_1 55 48f49e7c08165a7e995d3050e0c4e8252c811cf2a1b1ac76a0be17293e7722e7
master sky130_fd_sc_hd__o311ai_1 8 117c31ab86368601fbb42cd03c5e065613e45353519ba1e3e0b18521519c64c2
master sky130_fd_sc_hd__o31a_1 2 162b5ef2f7f4dcd72fc976b3d0c9027198375673d9652d4cdf136a8f24c39d09
master sky130_fd_sc_hd__o31ai_1 1 3ff6f2f64ff38396582789d13b82e2ab34a9216a0cc9b65326e20fd517ec0b76
master sky130_fd_sc_hd__o32a_1 1 2d2f061841db41d6e3884ed944333d7f610875814cab2dde0b245580d1fa80a4
master sky130_fd_sc_hd__o32ai_1 2 6b2cb8593fa95aad06361b3d5d723afa7912f7f8f90037fd77990d606384b048
master sky130_fd_sc_hd__o41ai_1 1 f278cfb7a7f30039bfd8fdc4c38daf0c25afcb2de98f025e8ca569e6eba014f1
master sky130_fd_sc_hd__o41ai_2 1 ce9ac251a0e0df5e913f2b4e236401dcb28b69519352e05ba0e32047b792653e
master sky130_fd_sc_hd__or2_0 23 6ab588526260358ebbb0fb3b5721822d7b6c72950739da575d6e26d6a9dd44bc
master sky130_fd_sc_hd__or2_1 35 40443fb8b80929c5110e3ef5b656635b1e667941df0e183f66056361b24b2091
master sky130_fd_sc_hd__or2_2 10 157d612d25de4206ffd077e7b7901b99eb93d3ddfae2a30f6418ddacbda49e81
master sky130_fd_sc_hd__or2_4 8 aa9000739c3e624b61f5bcbaad6f4eaa1a1eb3570e88b5b09c891b3d5525a98c
master sky130_fd_sc_hd__or3_1 44 bde1b7b40712417e4fa07810b64ded1df91764f9cf1b2b6c8d1041d5e742fc1a
master sky130_fd_sc_hd__or3_2 28 548d9c057740d2895a5b054a60949db8b2fe4659c266342190ac4c9147c15049
master sky130_fd_sc_hd__or3_4 2 050987574c8efe094a24c07005e5d1ee4f3b4d032c45eee2ab75e9fe8682d925
master sky130_fd_sc_hd__or3b_1 4 9bcb60df4b17f025dcbc1eb7be50871162ee4add267e6c1b805cca71d3620486
master sky130_fd_sc_hd__or3b_2 1 265ed797ce3223d85913b52b116f03588a5d12a03d3139ee738868068fad01b3
master sky130_fd_sc_hd__or3b_4 2 e0f50d1ccaa7d78e970058905df6ea9385c8d1a6b208807ce0c955e1eb729395
master sky130_fd_sc_hd__or4_1 15 12b1359546bbcc6298f403f5ada611ab1b965c21ae21d2eae53584555c574c6c
master sky130_fd_sc_hd__or4_2 1 9c07b065dd9ddf00dc8685a2c14f3fd2d1e9e85fbc2cabee2a9f6021c9916409
master sky130_fd_sc_hd__or4b_1 2 5d0e91b14c5040236cb70279209a01abf287a23a20b34848488675ebbaeb1c89
master sky130_fd_sc_hd__or4b_2 1 7ba449c36de4e50fe8f10dff4fd4ba9927af86dc536ec68100340c27ea25acd5
master sky130_fd_sc_hd__sdfrtp_1 1540 d0a4816e4a45006090570147498abff1f5b42cfb06af5301cc50fec43a36f531
master sky130_fd_sc_hd__sdfrtp_2 111 6c2a7dafa5050749e74a56d92eee3ef35a2fc3c7b454e77a2a641371afcfd95f
master sky130_fd_sc_hd__sdfrtp_4 14 809e90142605f56e1eb2f9776faa8b90537a02a0b5b2d5837ac89d5407f996b2
master sky130_fd_sc_hd__sdfstp_1 106 5f5d3308020ebff2a8283cfb7e6960013ac6937c8739f8c09252b8567118609a
master sky130_fd_sc_hd__sdfstp_2 6 3f96239d2c45f455bcbf72fb0f88deeb85043f56817fbf9c111843037fec7959
master sky130_fd_sc_hd__sdfxtp_1 5216 dd5bad5ec409d91e852dbe7634443f556bf83a2ab03b765b0cdf18a7d14afc5d
master sky130_fd_sc_hd__sdfxtp_2 463 292d9e831e153185c3711d0377adb1d974dfda0a185064eb0aec9154c55d453a
master sky130_fd_sc_hd__sdfxtp_4 92 0739ccd2d2dad33f2ef657e3cdb90dd43fc04506db22c011f22eeaf049bc8f04
master sky130_fd_sc_hd__sdlclkp_4 578 e6a49731144f2f5c61a98cdc9586023f254fbaa136ed19ce0ac9d7afbc3e1946
master sky130_fd_sc_hd__tapvpwrvgnd_1 11669 66d22c4e859e5f014df59a7254817117b411607d0022c2ab013316060625f221
master sky130_fd_sc_hd__xnor2_1 119 eb127bd68271f6fbbb4f691581d34c4a21cd3abe54fa9078742f8cb5eff9b6ee
master sky130_fd_sc_hd__xnor2_2 4 f0649cfda4d8b5d9529616d76a01ce0abde47ad2badae90811402c3f3f655a99
master sky130_fd_sc_hd__xnor3_1 1 31962cc1e8474ba7527b3eecca7d2ea182c82d73911bb6b6da88d88d25652f7f
master sky130_fd_sc_hd__xor2_1 293 0273042cfe836c3f3fe7a2dc46a186617e58ee97e3f4ffd538d34bb5edd8c4b2
master sky130_fd_sc_hd__xor2_2 1 0b01f855b6f1b46953e0c387b8c8afbbe929a6544805c8ee6b52d7de1ce0d535
master sky130_sram_1kbyte_1rw1r_32x256_8 6 85d13c31c4f76d31850e956ebbebf24ef00b89fa1a246fb77f9b8461ceec8644
master sky130_sram_2kbyte_1rw1r_32x512_8 2 9c792421d4a8158393ca795e8b1f379c37d12aff136dd5e9b72acebb6686b505
layer 4/5 13854 d7e13521ae931c715a36a4cdaa84894f6180684d0ac57fb0821147f097bec43a
layer 14/0 21 5a218ac3585b91cc32fcf4d88f17814d0b866c5fdbda5e1501223f2d7802cf5e
layer 15/0 2 a56dd6245026611ddbc13ca38a5fbdf443ea3f3032cc17e3349edf25e01b8521
layer 22/21 2371264 184bf078d05841786a5f7779ed259e3734addf45760c17a5494bd3d9c8f95665
layer 22/22 682240 678396628079571cf4b9ef6713657b740a16e3e2ae97e4e877e85bd46bf1011a
layer 33/42 8232640 de0aada680084b3adf9cee2d18ceffb80b3759a6e28972b7210c494607e3693c
layer 33/43 10125440 539ac9832ee923df77be5c899bc968fb4309dc82e918c10522a3f3d4b4a06c0e
layer 64/5 234777 1449edd26bd668a43d8db6f081fe0b3569e8d2d825d2ca120643a88d00b23897
layer 64/16 242091 b36e610cb8fc2461f17ee7962f8b9b9ae6087cc0b219440239d46362b7733880
layer 64/18 8 f9642fcf4c05c2d3099d11741952585a293585c288fec654c6371cbd65a2b545
layer 64/20 357260 4652421d039394df793c1bef3555c663c6814dd563a2d8fed909c005f56794f9
layer 64/59 234777 3331772b3deea60d19bda1c8a73ce707e3ad66c1233f85af156c79314bee12eb
layer 65/5 288 acf0a80ce8a9fbb385bbfde25c692dfeec129c004f417014a9500f59001ff8fc
layer 65/20 1618494 991381dfd8364d4a4d01da6ee9040ef37940453ec3fe72a009b9804aa2315579
layer 65/44 582842 54d46bf679e77fc232f4a33350b730cb3ed72f3894a04b85d2dea6e7941d56fb
layer 66/5 19648 1155c373bbf3cb48d1a5559171a1602c4963e276eee516d0e13d43579e686be3
layer 66/15 942 3debc25865da8a9c8868d6dbfe29cd96a2ed4819a4f17eac252ac04ef39861bf
layer 66/20 3282664 24a5a771135c63137698173e1f2350acc89a8475652eaf14e6fe473aa90bf15a
layer 66/44 8200936 3a337cb904e4cc84709eedf24f498dcae13193874ca0a78c2743da4aa63d6aef
layer 66/83 3059712 d277d2c788cdf7d98cee483668a36c3a728975180fcd2b1e2c97c1bb8f3ab156
layer 67/5 580926 01a77571aac51a86fb68118abba68f047719226165ab4c7bd161e4b52c4f1d6e
layer 67/16 749795 252f12cdbeffcfc759d4bba27d9280dff6caa6815b0c9bb9792d28e373479585
layer 67/20 6715254 304c88058c8bc4b7bfd2c89185fb3de124a9917f3e7f057025ae2daea8ec7a62
layer 67/48 15519 44184a46b612a7194835aa0b6f918fb739236b32f275d67faee4170e19fb9b45
layer 78/44 290903 705b90a405135ebaa5649fa91a15839a8b117711ad29969766da678a22c3727c
layer 81/2 174720 b2c7240cb48bd70520c40795349705d0a6db219bcf2842b54bd4214bff58f527
layer 81/4 392634 17fe8912efd66aacaa276234265c6c7ac5ceae31bd7da8b58e79dcc4877f4437
layer 81/23 81 9e3ef5b5951bb69374fc8ef4db9083cc8394d97a75985c22a067e7777ee0cbcb
layer 83/44 4386230 4d2ab5f0a1897fc4888bc2521956b04b1fb32cfb9b8a5d7ef9e47da9ac8c746d
layer 93/44 1064049 3d44c6ed6f9c1bc7eff8c85822e36b846671fdcd40d66dc5dc9bbd551b8ee523
layer 94/20 721761 bd2d76aa6a76d8732313c72452167b9303dbf42eeea3511ed592af2120094610
layer 95/20 970789 b77a5084940cc3a037577bb1ce009239100204c8c00fbdaca35980f1855c90c3
layer 122/16 238761 d18db2bf7f078ed9950fa64311fb33fe416f8c5ef059feae50a1e40743753853
layer 235/0 1023360 143fb03b7a3a73c732c78bb591f4e932acdb901851d21cded1cb0666a2c17eee
layer 235/4 577123 40ba4c9c51a0a502f106838536048962acf119abe884f9c9a58fc3629b34f8c0
layer 236/0 44797 4d04dd65010a23f4457ddd0515a9bd98b3d4eb2ac4efa9cc4bb1a3c63bed79f7
