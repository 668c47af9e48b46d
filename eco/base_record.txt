# Written by scripts/base_layers.py record from the released base revision.
base_commit aec1b26bcaae771d95df486b39aa97e1abe50d7a
components 118847 7e6252cf3ec38d78e3f4b50d699e164d35f6660524c9a7150d6a2c9da9cd8e10
master sky130_fd_sc_hd__a2111oi_2 3 a9fc35feb436302a9921526e196b315947a2ef09d3e53a4af9c64467530b5448
master sky130_fd_sc_hd__a211o_1 14 b7dab6dbd43343ca90dde286d29afad78a2d04450643fa3a4156be240e5be4d8
master sky130_fd_sc_hd__a211o_2 24 afaf80ab9035fddba9fe50bd2e265811cddadb545cff87ea14401a2c63ac75f5
master sky130_fd_sc_hd__a211o_4 29 c966a08b3f5813a46028ac6ab5168b30287d65280680794fda6ebf49ed2add5d
master sky130_fd_sc_hd__a211oi_1 30 e189aef673ed85e631ab5170135d74340a4a021a2619a13128f89e9bacf1f37a
master sky130_fd_sc_hd__a211oi_2 4 77cf057eecb55708ef22ca677e551c2f7a8704d8d595245f4865fa9d2e2075de
master sky130_fd_sc_hd__a21bo_1 2 d8a8f3f9c2c4daf71b8b789a89a0a36b08bf8cb59f88474f510ffd90e334d204
master sky130_fd_sc_hd__a21bo_2 1 a632e9d78dbdbe73bdd2a6f033217cb09b2cc3bdb812262d629ebe7660e22f97
master sky130_fd_sc_hd__a21bo_4 1 8239b055951269377a24a79c78ffff781654cf06b58408cdf6d8659140509bab
master sky130_fd_sc_hd__a21boi_0 22 a8ff5c048ce5ced2cbe9f4ce2a34eace87a3a57e712f7c07f1b3718ed6b7a37b
master sky130_fd_sc_hd__a21boi_1 15 579d82aa28bf47f778b6af20c1547f907d4159d963ee83ecfe8b71cdb48140c6
master sky130_fd_sc_hd__a21boi_2 2 8b64c4a9f7b4f94b10e12e1c3a0718019dc15b0069ec666dd7732dcd220f42b6
master sky130_fd_sc_hd__a21boi_4 1 c4fe05b0beef74fb1b2a07488df9812aaa439efeacd1bd57c67bf47a0c2cea04
master sky130_fd_sc_hd__a21o_1 70 9a2db06656840e8111ae427e60684e7dfeeef28f24111e068fb281c338148f39
master sky130_fd_sc_hd__a21o_2 12 9dfed5a5375f181910f215707347fb9600a4eb1aabf7e33ae060f78a74a801bb
master sky130_fd_sc_hd__a21o_4 1 aa5166b472233162f54c0d6b5f4c86974d65faee031c832006f02709fd053ffa
master sky130_fd_sc_hd__a21oi_1 844 41e988cb3bf5b180f2cb09bca15f901b98700cfbc3b57fe0273ab5f6b4de2e35
master sky130_fd_sc_hd__a21oi_2 73 2b1e467b32d291cc764c270b5e89a2a00f2e93bb3446e377d5a4d94de22459b2
master sky130_fd_sc_hd__a21oi_4 1 a7df5a6cb8cc407b52082ebf278a428bff5240b2b1f40229552610650b209911
master sky130_fd_sc_hd__a221o_1 168 3973a219f584aecdf9f73e3566ad2b268ddad7ae02dfcdbcbbf00236c90a5947
master sky130_fd_sc_hd__a221o_2 19 7d50b97ba5c54829ac8d1d18e3c6432860131c9209970e56a1cd3a15f97ba2bf
master sky130_fd_sc_hd__a221o_4 8 361f050377a11f9989b0da0ea0ff5841ed25387c615af8786d77b97237571a6f
master sky130_fd_sc_hd__a221oi_1 531 c6bf6310df171f9faff72507f1f2a28fafb3465ac3eeb14c85395863528eb65e
master sky130_fd_sc_hd__a221oi_2 127 d638d69c6b51d92a4c0a71ae26ecd239caad2149a91c467d97356b00fff03b2f
master sky130_fd_sc_hd__a222oi_1 70 c479958b773cdbc1f15706188987e61190b39584e7d632381d8fc9bf61093c0b
master sky130_fd_sc_hd__a22o_1 3324 7c80408fc23a14807002929cc67d763911ec0c3b31fd645fd28dd9a4c7b29e83
master sky130_fd_sc_hd__a22o_2 98 e7ac38737abe843c04f8f0a5efb7cf443b477f69353c2fb33b9ff9aa83167232
master sky130_fd_sc_hd__a22o_4 6 13198941ddbce65cbeba217d42751aa85c52ac4d7314c0925eb90221aae00dfb
master sky130_fd_sc_hd__a22oi_1 853 3813d9d7b9397bb82fbef56b4c61ad13ded51d874c28266188f0389a87e545be
master sky130_fd_sc_hd__a22oi_2 53 5949285759baaa165cbc817972ae4ce15438626a896dbe760a3f39ddd47e406d
master sky130_fd_sc_hd__a2bb2o_1 27 02b10e315fa3340124d8b7e26f112c8384d37a4b79a073d5260425525dac6235
master sky130_fd_sc_hd__a2bb2o_2 1 7fe1c037bac06dca5f65c27f81f03b0cfd40ff43ce7f7d6fb72aae9dac9b02d6
master sky130_fd_sc_hd__a2bb2o_4 1 7b15d27563226090a608b3f09b4ea8be00a4bfb5ba85dbe1b8fe995e6a2c1ae1
master sky130_fd_sc_hd__a2bb2oi_1 37 cb48b00acf6a77825aa8d5e64140660d925bf97afb2652edda1d1303fca57f4e
master sky130_fd_sc_hd__a2bb2oi_2 1 2f6021453163ad4908ae72cb07ec27679bba5fb0295947f677d4c7f77654f52f
master sky130_fd_sc_hd__a311o_1 1 10990c1610b5a0152fce100828892026a2b0a9bcf857991af7aed94c457ef26c
master sky130_fd_sc_hd__a311oi_1 1 60945efd6f50e0359c5806d209497bf6b76255b465cc68ef38a37d02ff1b867e
master sky130_fd_sc_hd__a31o_1 1 ff17fa9472d1226302f33cbcc71406717f77d6d1803c987675fd9df4919b19b1
master sky130_fd_sc_hd__a31o_2 1 a4141ba698dfa54bbaa8932c913781aaaa40fa2cc77da544614df6ab01146213
master sky130_fd_sc_hd__a31oi_1 27 9204f1eed36fd01ca21cb4eca324ff4bcb895f8cc28beec67b98767d0578d926
master sky130_fd_sc_hd__a32o_1 320 7457e6d92cac3405cba42b55cd61624beff2d545f2037a932d9253820374f3ad
master sky130_fd_sc_hd__a32o_2 17 0871f4aa23c97209d9a4e882eb912d50991367af787aaaea59e9d31eac7a2442
master sky130_fd_sc_hd__a32oi_1 17 c47521b0e5c673a911d3e208ee3d0c2510ee28e29d566d81f31c5d36285e6c79
master sky130_fd_sc_hd__a41oi_1 1 1563714270158901f132da5271eb7498530201768477df37725afeaac3fe6424
master sky130_fd_sc_hd__and2_1 331 65eac21f605d517cc8387a7f370d1078e7fb0f89ebb9e1272a402d6b2413b04e
master sky130_fd_sc_hd__and2_2 52 7dbb88014b3f9273585aac7c904030ce99c5a71bdce7a31a1c69fbe2a7d67be6
master sky130_fd_sc_hd__and2_4 79 410af1dc5c0c3f0a5c8f0dfaea1c0d2e03886dc679b0dd1a48a8179d5752b85a
master sky130_fd_sc_hd__and2b_1 11 21741e6ed23ffbcdcf815bba617cfe1966b690abc2f303113aa5d52b8edee73e
master sky130_fd_sc_hd__and2b_2 8 3d1f4d9dfa282d34fb81817ab90273c3f1f8f419ae579b28d6236be27211d0b9
master sky130_fd_sc_hd__and2b_4 12 c37a0fe92c0e5dcbb03445d319b0eaaa67b40897925519849ba6aba3b65af6d6
master sky130_fd_sc_hd__and3_1 45 4219cd94bbaa16f623150fbf0adafdb3aba97b46ef388a84473fe881a2982699
master sky130_fd_sc_hd__and3_2 7 def071a4c76799172b1b6aa17ae227b87b3b27a33e4f3202e0283da8e26e0955
master sky130_fd_sc_hd__and3_4 5 ddd55948eea1b6ee96113e6260af2b48c6611aed65ef73a0899a31c4951843a9
master sky130_fd_sc_hd__and3b_1 6 e228fb526a9a14aa712ba87de0a0b8f6e2ca960ba20ff0ef39a0ecf15483aa6d
master sky130_fd_sc_hd__and3b_2 1 973907eaec1ac08db11c9b37f55f73397e5d5ab596c6e421fe7b2df4ff1da693
master sky130_fd_sc_hd__and3b_4 1 5bdfb941e948b3634e1a2d345aa6114a11700d9aef1836f0cbc3ac0c34e99b2c
master sky130_fd_sc_hd__and4_1 13 c5e948bcb38734e1027d73df64f8c8c6f03c6bbb1fe9dc9c574f974adc2a6a34
master sky130_fd_sc_hd__and4_2 1 5fb71916e25cc826f011ecad781555bb6533075af7de235267f0b8f99f4c0f09
master sky130_fd_sc_hd__and4b_1 5 bfa44c04de1f3f99195fffdb1d7f02f5c8aeeecec5dcbd310de7f21a864f9583
master sky130_fd_sc_hd__and4b_2 1 5bad45e2205d57a770f02c50f46ed7a1baab1a0f57b09a889ae58698934d4c3e
master sky130_fd_sc_hd__and4b_4 1 1d93dadbb7e3d6661b29f7cd1e1adb1e5d06d2e41cc1fbdfd5fa6e772126fe20
master sky130_fd_sc_hd__and4bb_2 1 996e0cc71d1849c8a37f3b49bf73c8fdb2d5d0922594866c16937d50a557bd69
master sky130_fd_sc_hd__buf_1 2456 2020f0bea02f75b9e372ab17e0c96f37ca512e088e59eb71e1f3759804115ad9
master sky130_fd_sc_hd__buf_12 34 aa9a40607d8442774a2b71303710f688361143441f879488727baa15d0cae54c
master sky130_fd_sc_hd__buf_16 1 757a6a0187799b0c2ece63703bdaff73cd2270ba5f3306a2f2f8b0ebf548ad5b
master sky130_fd_sc_hd__buf_2 2617 2c9805731b66d23f47fc3a32c1ee4383e8f539fe6c5c928ea9ece36469e7cde0
master sky130_fd_sc_hd__buf_4 1283 05a38714f14cab6a1596a19772735a9cfd3e3b47b4a5009d3dc99d37fbe2ec11
master sky130_fd_sc_hd__buf_6 405 89d0528b66ffbf15e6ac6115d564e18abc51ad15f5b886076251ceef0a79fc05
master sky130_fd_sc_hd__buf_8 27 9f5cbcc8c28b2aa22657d200be114cb32966b20a4bdf459474424c475e88371f
master sky130_fd_sc_hd__bufbuf_16 1 ca5a3903d60fe218f9925be0eb0e2d838acfc94b09ce27fe980bda209223daa6
master sky130_fd_sc_hd__bufinv_16 1 1b8457745cb3ac5aae722fa6c9cdcf881ffe8f25475b1cbdc779ed8f82d86a98
master sky130_fd_sc_hd__bufinv_8 11 44e5c5bfbc32aaa45f67feab5388cf718dc1a9902b6bd4da15a3d239103a2fcf
master sky130_fd_sc_hd__clkbuf_1 656 19f1d912843fccc2c09b5353322cefd70bf89797d3c2614c83f80cbeacabeb25
master sky130_fd_sc_hd__clkbuf_16 326 fc1568fdacb876892d3b031c011e710ce443b27a3fbc28ede16709c76a1251d0
master sky130_fd_sc_hd__clkbuf_2 176 ce94c958ddb3be20eee131edea4e012270bd5624b966e68f8d608d00766b640c
master sky130_fd_sc_hd__clkbuf_4 448 eb0d4ebdd592fb75e77660068b8dd9e701011d5c65b76cc054ebb5506ee868f1
master sky130_fd_sc_hd__clkbuf_8 179 0e8b478b5397f2f070fcd727f0bdf4a67b0aa18471d705a231454858a0e80a64
master sky130_fd_sc_hd__clkdlybuf4s15_1 16 fbb717a8dfd06adb7eb1bc37cf7f2b3e72c3f7b6ffdd2013149a2b18bbad1814
master sky130_fd_sc_hd__clkdlybuf4s15_2 29 25e9ef2d4340a2bbded14050f0970a40c68cb7c9f9682e3836be27bdea557bf0
master sky130_fd_sc_hd__clkdlybuf4s18_1 69 7ec8b96b736a739d5dd27bc0f9249e18fd163887a5481e5ee4326a30e8d62be2
master sky130_fd_sc_hd__clkdlybuf4s18_2 49 6402503dc101e31af9e3e735e96a7da7d68b2e6eaf3832384db99ff5d6f6c74d
master sky130_fd_sc_hd__clkdlybuf4s25_1 2 16905a28476f87e6d6972a9c639dcf8fb5187c1929e2f0c3b1db39696df2fcdc
master sky130_fd_sc_hd__clkdlybuf4s25_2 2 e9404a2b798b804a03ad3eb51692ccbe10a90bbbe097bfb2f35268a69d4da58b
master sky130_fd_sc_hd__clkdlybuf4s50_1 22 ee79506526206fc23e1b11b383ff604235e924668895bffe3393e89f984ebb0c
master sky130_fd_sc_hd__clkinv_1 49 06bcf62ca8c724a83fae8fc5813231e6b9c1c63a6ec959650c26f232b1f174aa
master sky130_fd_sc_hd__clkinv_16 4 82fa7b074b9aa1a89bee8c56f467b1aef4ddcf78388769cd4566bb228ee60800
master sky130_fd_sc_hd__clkinv_2 43 a370d3467713ec32c4b16bc8b3bf232363f6fe0fa083aa49a536f625a2ad62b8
master sky130_fd_sc_hd__clkinv_4 66 5f7865ba5b1506fd2dd04fb2ce9365d76058a08f0cb27269c0f6889dd7f477de
master sky130_fd_sc_hd__clkinv_8 10 12b29bb70a7345e4fbf77355288606fc23527b23f5649f9ed6f55d78eeffb4de
master sky130_fd_sc_hd__conb_1 352 abad0d3885c59b0e3d481fa7dfb8abac1a2c43ce2ad2de135e91cae9a64d7d1b
master sky130_fd_sc_hd__diode_2 130 e5d30b2b475154693dd4502b5bca6a37f63557ee3024da7547d4ebd26f2878ff
master sky130_fd_sc_hd__dlygate4sd1_1 2 757d87089d0e9845d2e72cafe12fd04a720b7504e3a364fd041bac54d259a970
master sky130_fd_sc_hd__dlygate4sd3_1 124 8e7d1d6d9d739a5beaf440b0b602c5ca7b09e5b540b2c9fbc916893908c94394
master sky130_fd_sc_hd__fa_1 548 3359ae64664bec9073141b9d8e4d910f86377e9377bbb72b5df903c4b3b22588
master sky130_fd_sc_hd__fa_2 773 fc4cf5f067a46e91c9e3d6ce554e6ed53ce3376cd935fd2ebf1533e3d678c3b8
master sky130_fd_sc_hd__fill_1 16341 5e50016e398090285b11a8ea77f7efcf64077eba1227a170c2c5b63ca82f90b4
master sky130_fd_sc_hd__fill_2 13971 48e372fd311f31860bad65db0946ada5b17ed82c41ab2981ca9c33ffe78b3b4e
master sky130_fd_sc_hd__fill_4 11751 33b43ea4bea7c0255cbfc546df36f6bc6b49dea4dcceb6cb2d1569ffbe84c558
master sky130_fd_sc_hd__fill_8 21553 e63692858e43de9777b0a6b7e3845465fb197d753b720893a6fce108588dc390
master sky130_fd_sc_hd__inv_1 3577 20d31d93831d53d77d415335d38dd0fd1d681f140d38aa4d556c3b7a9342eec8
master sky130_fd_sc_hd__inv_12 39 a37cae4cf7a8bbd57dc1f826092ceffaf1951552ce8109ef41fd856165557454
master sky130_fd_sc_hd__inv_16 11 59dbebed35017a5d44bc045716919b4158495f0b2348b3b22407cb0012584d8e
master sky130_fd_sc_hd__inv_2 2281 4b9528f72110d1fa5894d514dca1ab8b69b8386bc0f1b0e04d95ea0c5361b2ac
master sky130_fd_sc_hd__inv_4 1092 2319ceb9c8b1608a5dc8ce12d01cfa84ac0cfa0c324d66dec853fb46407d6b91
master sky130_fd_sc_hd__inv_6 619 c32b24022acfbbf97f36666d348f6d73f58c204c5cced30c09a8059879465a9e
master sky130_fd_sc_hd__inv_8 303 cd7c5c6bebf848b3a8368582b1e1109e7056fad7d296fa0ee05173c951cdcd70
master sky130_fd_sc_hd__maj3_1 364 46cb18085f9d6b686363287bd78aed2cd59d4c20b8e45a74feb2069c5144b3b8
master sky130_fd_sc_hd__maj3_2 13 202096d99d765abd709f32be182e03cefd2120dc20c51f54a17951db6bb86a23
master sky130_fd_sc_hd__maj3_4 21 41512eb3f66adce7608cac67acc546d3f3112517e29572c5b779318ee980812b
master sky130_fd_sc_hd__mux2_1 4 4e0957393e4e2374639cdb2aa797ab1d47be4c96e401c65ba2c06abb96eeeb85
master sky130_fd_sc_hd__mux2_4 1 b2f934bdac7ccb7e354398dd3d402579ab1fc12fc10ada83aef566b180fde124
master sky130_fd_sc_hd__nand2_1 1422 6951a40b2713e8e4afb6aa60eb3c6fe9d3179775ced58fffa4f10032ece36a48
master sky130_fd_sc_hd__nand2_2 105 5862e109142a9d0750cfb2113d09c15997b96408b846ff479172f9d0b68a6dea
master sky130_fd_sc_hd__nand2_4 8 d692c79e686f8564699bc7b372eedd3346be79bc00ac4d3f61e309463e2caf99
master sky130_fd_sc_hd__nand2b_1 253 c70dec089d9fd3d940c5547e86c17e6c2bafb9336d42a9aecd6a015e528c316e
master sky130_fd_sc_hd__nand2b_2 16 51249e7c6f356a48a6afcd6122b0d79fef96105de8359cf66d4ab4c93dcdd267
master sky130_fd_sc_hd__nand2b_4 24 f8402764b5ee99097fc4e497f24c405bd9e6bbf0fa99aae0145c1ac60823a320
master sky130_fd_sc_hd__nand3_1 231 41c14d95218ff3e24a7da63a27b09ebf0de9a8b614aed3925a4431f51bbb770c
master sky130_fd_sc_hd__nand3_2 10 15f36571ade2c7e9336119f1fc69950e8331cbe00a9b9be762d30d8458679cf6
master sky130_fd_sc_hd__nand3_4 2 1eb07b5e87d36c0305761ea0c74206c369a593ed1d578c756ab2833cbecfbba7
master sky130_fd_sc_hd__nand3b_1 9 c1b2e91eb01b73226057555235dc207fd2a57ffdcca75a4f2c4a945001e21418
master sky130_fd_sc_hd__nand4_1 67 bf8252599fe06a8b956107f6ed869d51566b5f0b14369dc2fad7a92a47833673
master sky130_fd_sc_hd__nand4_2 5 0de22cde30766ccd2d26b8c16dfeca626ea07d6e7775deb47ae77a7fbde063f1
master sky130_fd_sc_hd__nand4b_1 10 ff79e7c45a26ac279c461fd3de607ec6236246799127df061b9a806df1d927d5
master sky130_fd_sc_hd__nor2_1 740 1a97e9c0a8342a52ead9a2993c6b3054514c0cad627941a63f08b708e252b309
master sky130_fd_sc_hd__nor2_2 85 8d90ff0920d9ab470e6f39b85e71f4580f109f3325cd534cd9b5def33ac52865
master sky130_fd_sc_hd__nor2_4 5 f61c42c0de895f28f27cb83bd878aecb78bc9e356d107a64b32c11255aa1c742
master sky130_fd_sc_hd__nor2b_1 550 10b8c1a61669d6a1530212723f635e609d60719201b8092fefe3eb06ab274eda
master sky130_fd_sc_hd__nor2b_2 34 07ca5a63799ba36f92296e678b6916a108a51db251ecd86e550df851264c9eae
master sky130_fd_sc_hd__nor2b_4 3 15ebc055d0c6eabd4ebe44a0e3ac393639aaaf20f08fa1e585aa837912b1ae3b
master sky130_fd_sc_hd__nor3_1 178 f865d82f673c59bc6a0401ecc1ceb72752578a72ac46dc40f28783e0cc66dae4
master sky130_fd_sc_hd__nor3_2 6 d0fdcdfcf3e04acbc3037868c320392cbfa31b4e0cfe9ebe1f0ca71dae9f66e0
master sky130_fd_sc_hd__nor3b_1 4 c9ff15cd5b6bdbf97a1d1f92fbb356d9863178590c43a065d4c47886c037fbd1
master sky130_fd_sc_hd__nor3b_2 1 786689d12a696b37d479caaa8f0e2f009d1a5b894ce87a8162612cf845471bc1
master sky130_fd_sc_hd__nor4_1 23 80ab7afecf8c247e394307a68564e0c58c6dc2ab394cfb95438b062a257ed375
master sky130_fd_sc_hd__nor4_2 18 d0c00824427d0d59df4ccfb8a237339106fc8cd256b30503f2bffe65831e30fd
master sky130_fd_sc_hd__nor4b_1 6 fca26f1eb6b2577a3cf94b2a20ba64e7bb0c6261e5dc37b218bb604bb273bd15
master sky130_fd_sc_hd__nor4b_2 12 25d9030e519de6b0d167b8433e20694e6cb7c66ff85d948eff0af8371f49afa5
master sky130_fd_sc_hd__o2111ai_1 15 5eaab8e32bf587558ecf561316e02f89615736a66ce816e75a49f8f7838ac473
master sky130_fd_sc_hd__o2111ai_2 3 7e0114d2e1c498dfd845f33d75ff975ff798cf8492adb22e7578292b0f914f47
master sky130_fd_sc_hd__o211a_1 5 22ada5d5ac42aaf361ca43298eb667dc3592ca3b31b3dfcd2542494f2bf6bf02
master sky130_fd_sc_hd__o211ai_1 40 cf6d190b5d5d97218e00731bb83daa24e20ce739b990a53391fda373e52ba4ab
master sky130_fd_sc_hd__o211ai_2 1 7ba2055ff28fc0ed7ddb4878c240cd3d35090109a4b5291d9f72dd4e3f75dc20
master sky130_fd_sc_hd__o21a_1 62 cb19184ce526ba7610b9883cb2079915a04b2bfa8a5519851c6d0c85ec4463f3
master sky130_fd_sc_hd__o21a_2 4 813d2a7352be8bb0069b734be2b3b15a699d0c09f82bc131fb02b9db36e658bb
master sky130_fd_sc_hd__o21a_4 1 5eefafd7378ed13521f1b952049089dc7276658af15c9a5192d1ef2ebd432b41
master sky130_fd_sc_hd__o21ai_0 750 d4f7fb9639d1396972131b56f8235c249a60cf6a8d637ec3e68c78b212fa8cda
master sky130_fd_sc_hd__o21ai_1 583 17d56ae094dafddfe5b1de93d804b4f0393b76c33d96c6978661263d815e7f44
master sky130_fd_sc_hd__o21ai_2 74 d576e01afa4052b63a03a1ca812756b8ffc017cfb29f3a1aacc8919f06c611d6
master sky130_fd_sc_hd__o21ai_4 1 8a6caf0b8d52d53262cc926fd8734585dd92871606fd419c0e091aa4c14267b0
master sky130_fd_sc_hd__o21bai_1 10 fb661e35d10fbc3a7ccf1c748fbccd9b878659ce70162c0aef9462c92f65875d
master sky130_fd_sc_hd__o21bai_2 2 7c2fecb8b8b01f2d4fac3ee86bd6f71f71f0317f5097d3ae823f58b9ea2815ad
master sky130_fd_sc_hd__o221a_1 6 c320dd8edb184119641d64fe1c4b03a12f046e277ec008f7703e436757e8f735
master sky130_fd_sc_hd__o221a_2 4 b5386ceb3aa0b8bde5a978cdf23d03d61ff877d986e8a366dade78f57944f5d0
master sky130_fd_sc_hd__o221ai_1 1262 efafb5efbd79794c7fe11e03677de34fd2ff6ae7c84a36d0c6b9b30bf16cf21a
master sky130_fd_sc_hd__o221ai_2 38 5cfbb6c53a0d7ce97da4138c4068b516d21cbcf95feafd436565c9603edf725e
master sky130_fd_sc_hd__o22a_1 81 dd0981efa41f93c35811db9acce3649ef2ffb98fe615b3ecc6f5dc7a4bc4083b
master sky130_fd_sc_hd__o22a_2 1 4096a166e0edca607d7c2d1c20f144b1b067e077af34825b26b1f035beb5db1d
master sky130_fd_sc_hd__o22ai_1 850 44c6987c36126b0681ce1da3874de388a3e39dd34e175b48150eaaec5a210031
master sky130_fd_sc_hd__o22ai_2 41 44abae4771e78f82d8e5e583936daa36ddb53e4e151ebc6a7406e04311eb30ee
master sky130_fd_sc_hd__o2bb2a_1 14 254c0f0d62e293fc0e5f44954a4af632e5daf409644586a2d548c02e9ba4e6c8
master sky130_fd_sc_hd__o2bb2ai_1 125 9565b801c1fdefb28b2f538a2736e1048a4d8b7033212701de1963b2d65b0d63
master sky130_fd_sc_hd__o2bb2ai_2 3 0d764abe0075e9cecd8a6a923a67e1ce1bb629fa152be61a7fed5fbb5fa31854
master sky130_fd_sc_hd__o311ai_1 1 2d4586210204cf6bf49af03fb11c1b0766cb22b307066bbecfd9860e4ef1f7f8
master sky130_fd_sc_hd__o31a_1 2 17ee3c2fd80bf78f355b65f2de3e5f444e346f4909092f36e3b70ed020a3eef7
master sky130_fd_sc_hd__o31ai_1 3 ff0f39bd88e7c51097651c586731e77adf37d14dc199230dd36608782aaec654
master sky130_fd_sc_hd__o31ai_2 1 5367e4b2cf403c33d98ce87b6fa8f0ec11f7f37019359dc81dfd430755dc55d1
master sky130_fd_sc_hd__o32a_1 2 f20ebec8add434c8fdcd68f7112ea23ca4f60a1f2d91936756d1a8098946c6b0
master sky130_fd_sc_hd__o32ai_1 5 a2139cf13bdac35d266b8d8f88035e0f4259169dc1890d1bd36c9cca10a8d65d
master sky130_fd_sc_hd__or2_0 36 fbb239af6f0aea631b9e2ca04274de9aca581e9ae80bd0a555146ede854488a3
master sky130_fd_sc_hd__or2_1 25 50e2a0584121a4a8441397f5addaf1cd38246a71ac6f1b1af5606f2fa0f6b25c
master sky130_fd_sc_hd__or2_2 24 160c043f06d5c06cda15e5b264b2a66feb5e68ac9d701538b510f7620401035a
master sky130_fd_sc_hd__or2_4 16 84567172a0da4431f3beeea76aea90f1542c3de6621f2a0b4062e8eb5ab13676
master sky130_fd_sc_hd__or2b_1 9 58cc3a38115cb21d7363a83e2b55c0e1d6c82c591a2001e52b4934be7bf39219
master sky130_fd_sc_hd__or2b_2 2 37b24f1d2d60365e605a14122d6b64b5ae8d0d6bb512308583c987fb49820b39
master sky130_fd_sc_hd__or2b_4 2 3a24502a1aac437811230b5bb698f33231a233d3a2db43dc79e0012d3919916e
master sky130_fd_sc_hd__or3_1 66 a70f767e01d62442f6d49a41be9e97f5b0f7e7524be2a825c9f66631b129f797
master sky130_fd_sc_hd__or3_2 36 678cbecaeda30c76a1cec2478d557cc23501103465782dedc7616f8c88b87f8a
master sky130_fd_sc_hd__or3_4 9 67794b37dc638ead2376f9d440a3fc37570a3f8a583aee62521986f514decfdf
master sky130_fd_sc_hd__or3b_1 13 b4ec505803f42e07a022f0f6c396380a62ca218e7412a4ea4c1483c9aad153a2
master sky130_fd_sc_hd__or3b_2 10 cf60d87fc616a1643e3c965e5dee862835f99d200b172b8f8f112ebd62fce68b
master sky130_fd_sc_hd__or3b_4 7 140064815a37ca0c795ca7a5d433a7eb2d712bdc3cd465518a41cb32de596c81
master sky130_fd_sc_hd__or4_1 24 ccc955db735e1c6d8900847aff9b06fc1b549abec32ee44783b75e45ca61b54d
master sky130_fd_sc_hd__or4_2 2 0c3d039afbbbcbd3cb9dc11810995da19a53044d7cd3bc767bff51e2901c36fb
master sky130_fd_sc_hd__or4_4 7 50f8b4925fc8a0bbb2fd76a98fbea843c41012e9d5dc12b79aa2ac4525a45da1
master sky130_fd_sc_hd__or4b_1 9 4f00c6d6f994fc6f0d97dd793c22f64e02ddd1217dacff8c8d2d528b232ba901
master sky130_fd_sc_hd__or4b_2 1 76082669f94baa13ae103ea7122b86eb9deb302e0d63681eaffdb2de754a03d9
master sky130_fd_sc_hd__or4b_4 1 3b1b25237319c87c726684a933c8447e9fdbb4ccea78b0b03ca4987e5d11d01a
master sky130_fd_sc_hd__sdfrtp_1 1565 fc77e8c51133b98e5f877c2d01475243a10d6e6225fc2192cdd8e08e7b7ac6a6
master sky130_fd_sc_hd__sdfrtp_2 162 9b9ef3bb431e0cbe89595947c1f13c282250e97536775c08548b7a6c182497b3
master sky130_fd_sc_hd__sdfrtp_4 13 594467504db6fccb017b56f1cdade7c41834874fcf01b18b3ed0a1a225acb32a
master sky130_fd_sc_hd__sdfstp_1 127 ca3864a446757988c447b9b10b891e0fa436b3809213553c9f30f68db03136c6
master sky130_fd_sc_hd__sdfstp_2 17 011ca2e570ad33abcf5afbe899c87f6ab7101cc5a7090a0b9d5033bbcd8590ba
master sky130_fd_sc_hd__sdfstp_4 4 8872263c9bb41eca19f0c7156393a52e1ec86bc9ceaaf794238c30443147bc0e
master sky130_fd_sc_hd__sdfxtp_1 5200 ea4c12d0421bfffcaa231a8c6d2b4cb80161be55ffcc08ff30b08f9b3eba8e49
master sky130_fd_sc_hd__sdfxtp_2 529 cb4e452188055f97939b822b9b686e84c0631775274f4474a1b21899c2c5938e
master sky130_fd_sc_hd__sdfxtp_4 26 4f22ffaf9b1f53396502edc3465332feba27aecb6753653d2c62166729e229cd
master sky130_fd_sc_hd__sdlclkp_1 5 d3433bc8fe4e070a586f44cc7e522c3994d9d6766e326e43e5662557055c2931
master sky130_fd_sc_hd__sdlclkp_2 742 c16f2e74f68ee5339225674ab56a8aa0a3a4bba90371d005c3be29d2b79ff030
master sky130_fd_sc_hd__tapvpwrvgnd_1 11669 66d22c4e859e5f014df59a7254817117b411607d0022c2ab013316060625f221
master sky130_fd_sc_hd__xnor2_1 103 9ed0a0cdd115fcf65f70240ac79061e906ac97f3c613bc1b0e63a7566c97f07a
master sky130_fd_sc_hd__xnor2_2 2 901664478dac560a485b585d58c6ad76f18913ce505656fb9bcdd2aa240634fc
master sky130_fd_sc_hd__xnor3_4 1 682bd4d268151f2924f32a5ef1dc9c698888c9786263a7faa91ebae8bf332dcc
master sky130_fd_sc_hd__xor2_1 262 c393a6d453bb567970fa91960b5612698a203e321cf52ef32ab5f302adce2e5a
master sky130_fd_sc_hd__xor2_2 5 24eb8a63821f0b8c6100c0d043f601bd34a36077ae198e98a9c4e678e22b340d
master sky130_sram_1kbyte_1rw1r_32x256_8 6 85d13c31c4f76d31850e956ebbebf24ef00b89fa1a246fb77f9b8461ceec8644
master sky130_sram_2kbyte_1rw1r_32x512_8 2 9c792421d4a8158393ca795e8b1f379c37d12aff136dd5e9b72acebb6686b505
layer 4/5 13185 fd6920782fb49673aa601b3daead73a192d06165ff04cdf79f640262c6bdbb51
layer 14/0 21 5a218ac3585b91cc32fcf4d88f17814d0b866c5fdbda5e1501223f2d7802cf5e
layer 15/0 2 a56dd6245026611ddbc13ca38a5fbdf443ea3f3032cc17e3349edf25e01b8521
layer 22/21 2371264 184bf078d05841786a5f7779ed259e3734addf45760c17a5494bd3d9c8f95665
layer 22/22 682240 678396628079571cf4b9ef6713657b740a16e3e2ae97e4e877e85bd46bf1011a
layer 33/42 8232640 de0aada680084b3adf9cee2d18ceffb80b3759a6e28972b7210c494607e3693c
layer 33/43 10125440 539ac9832ee923df77be5c899bc968fb4309dc82e918c10522a3f3d4b4a06c0e
layer 64/5 232090 c0812979fbc0328d5d5a32b52a2ab083c17bc97a972fccded51323e1763aa2d6
layer 64/16 239147 b7688e0e33b7ee3f26327f58d83ccf19b098e1bd5920393139389548578b5eb6
layer 64/18 8 f9642fcf4c05c2d3099d11741952585a293585c288fec654c6371cbd65a2b545
layer 64/20 355977 1fa491336c7b7ad71dc6fc2486655174c76c94c9ae82da087fc307399159725a
layer 64/59 232090 dcf011c3172a6004afbf4bb07eebb201b01ae22f87b1cab9ffa237ac391051a8
layer 65/5 288 acf0a80ce8a9fbb385bbfde25c692dfeec129c004f417014a9500f59001ff8fc
layer 65/20 1614429 db8adf5125ea6ec3d4101e31c55024539dc297c20cfad464b6b2183d3f934b05
layer 65/44 582842 54d46bf679e77fc232f4a33350b730cb3ed72f3894a04b85d2dea6e7941d56fb
layer 66/5 19648 1155c373bbf3cb48d1a5559171a1602c4963e276eee516d0e13d43579e686be3
layer 66/15 704 b3f94bbb1ebcaa1ff1d2ca8a5bdaa060770eb2a1988f1a7b9cbf7da2c4938a67
layer 66/20 3280866 c5b2a9dc97ce2842bddda12fe7c4382bdf4ede099a13f957f1ff689e8269df85
layer 66/44 8176099 ea50196e1e1db304357d26c4fed2bd0f502aa5ac80ac2bb4d7ced720f22b676f
layer 66/83 3059712 d277d2c788cdf7d98cee483668a36c3a728975180fcd2b1e2c97c1bb8f3ab156
layer 67/5 563688 142fa630a93b635f06222474fe531f3be209cf8cd5f041c33202b4771498a5f7
layer 67/16 727365 cda6d9fae94ae15fe4828cfedf9911f78cd9996adebcbdd89d767e09a30038e7
layer 67/20 6701987 73b6c93a64bce0d7b2148310b065e2cbd9b954094700b8805dd1a86ca6e02b86
layer 67/48 14937 3a3230f12ea9aa1a43b1fb8df7bc3076bcc3b9b9046c475a1737ebabfc28421b
layer 78/44 289794 b4930dca3eb1bd48247700b218c984279877a776a27b42e79ba81642df2b2205
layer 81/2 174720 b2c7240cb48bd70520c40795349705d0a6db219bcf2842b54bd4214bff58f527
layer 81/4 391351 3df8d6e1f5104d46ad970991fed9606f4540899901cc2921ceb79aedd8472174
layer 81/23 130 e8c3271ff83b33635e615036217f78c57701d3e1c34f3d3f4ae36bcd3c0eff1f
layer 83/44 4384544 8f483dacd92c0e11ef396bf1e223b51815b7ba715efda9934e0be4554b99b20c
layer 93/44 1062766 989bfe10e1062dcdc4cd53bed60f0bdc88a4ecdc35f80aae6d9e34a74fcb5407
layer 94/20 720478 b797827399aa25af0c80ffdf043206cff4f39466775b497c6ecc550de95bcbcf
layer 95/20 969529 67f6c8fe7bdb4befd78bad5987cea3ac1c7945d1314e654f47e8f5859bd5c396
layer 122/16 235667 9c0394d254d3f5fef4eaeb8a94d6c855f6771a47487c26a2fb5dd949ee9948ee
layer 235/0 1023360 143fb03b7a3a73c732c78bb591f4e932acdb901851d21cded1cb0666a2c17eee
layer 235/4 575840 6eb013fb1300a5f9696ec61c5cb4b3e96369fb245ea417ac8c2f6fb08cfa2bef
layer 236/0 43554 aca3d0dedaee5286a62fd0eae6e9c2c901045b539f764aec2a1d2dc193854a18
