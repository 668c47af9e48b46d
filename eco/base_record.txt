# Written by scripts/base_layers.py record from the released base revision.
base_commit f78202d3ea281f6fd1c4136692097ffb3818c7a5
components 118593 7a051be5cf90fd1e8ef4fb7d4c90fc892131ed4f0bb18205e64e4df540f9b6b4
master sky130_fd_sc_hd__a2111o_1 6 50c051bc2d37729be283c2f8e7864201c6f6439dd4bc62879221fbae9f82858f
master sky130_fd_sc_hd__a2111oi_2 1 e397b25f881cdc14c179e241006b222c1c12c5291c24eb740e67f88c6b3f5809
master sky130_fd_sc_hd__a211o_1 10 9a79a9a08ce1f27a41935f6444daf43151846c25133dd5e27df966821909373e
master sky130_fd_sc_hd__a211oi_1 51 d38712db192d12089fb18771e2d05f2c87cc8629ae40371fb31241fb5c0d9bdd
master sky130_fd_sc_hd__a211oi_2 7 cceaa5ce7a08f2a4682425856dd44450156ed0f09db11f304e889253a7b5e9e4
master sky130_fd_sc_hd__a21bo_1 4 43813c1a199428fa5fefa6425c4bef3d774073c29d62b0762c03540c8b300681
master sky130_fd_sc_hd__a21bo_2 3 bbfab86750166c7c062c4b183ea858233800e2e654633e0d508ebca2c3c44c75
master sky130_fd_sc_hd__a21boi_0 21 3b59d1d37626fc7eb1cd47352ee56639596e75f20af4fe655443154f33f86b2a
master sky130_fd_sc_hd__a21boi_1 28 c9516fbddd1ee70730a2a2a0eb4f242146cd4bc0a37051081bf2bf380a090089
master sky130_fd_sc_hd__a21boi_2 3 07d6959a8310f6cd076c5fb968132b63ee4d13ecfb662683b340235fba0508eb
master sky130_fd_sc_hd__a21o_1 77 63fa4435c2247f1b3ff40e1aec46ed2d55b02404a5b09d32101925d0d7a1f06c
master sky130_fd_sc_hd__a21o_2 3 d96c3b1a06357b66502c39b5dd7fa372daa5552f5039c25e131562ac5e1b9554
master sky130_fd_sc_hd__a21oi_1 653 017b710ca6ac29f66c5f4a273471c8e05694242f2ef4b0d3ffe9c0d7eab03beb
master sky130_fd_sc_hd__a21oi_2 37 989b0c437198319cfe36eb77a104bc6988e8a3633d5585fcff4a1d1976451464
master sky130_fd_sc_hd__a21oi_4 5 5c7e8df0af2011bff2dfd3b629c9440b86dbf7627910368f5ba5cacb1283d079
master sky130_fd_sc_hd__a221o_1 222 937c6dfb0d6f6584ca8a9445637ec4770be9715d4ef23f9853769ef1056f927b
master sky130_fd_sc_hd__a221o_2 33 a641aa2c54120737fac6673020450e391ebbfe83e83e6eb3a6f186ee1193f222
master sky130_fd_sc_hd__a221oi_1 683 205f57d1747297ebaf31ddb5af5d7a70dc48b9f6756a04046fc9e07c994c78d3
master sky130_fd_sc_hd__a221oi_2 34 2df3b538775601c9a10758e8109916d067c9eb4ba1cdb4732e53b7a9e7e850d1
master sky130_fd_sc_hd__a222oi_1 49 c77f4bc9b4cd65de099771da9c68c19c69be7d9c3651642035455d3d66c365fc
master sky130_fd_sc_hd__a22o_1 5151 f06f17ea86e4ecb3afb74d661ce144e465f4e6a3df6ce5d903a2a9fe6aa75362
master sky130_fd_sc_hd__a22o_2 107 cb0c2b5aaaac4339152b5b2df832d9d05ef0679863cfedecfefe1b2413de9fca
master sky130_fd_sc_hd__a22o_4 1 9cc18070aff1e11a9cbd3d3efe99ce1ba91eb60314c7b5ecfac54c3f4c2d307b
master sky130_fd_sc_hd__a22oi_1 956 4e0c6cc31a178af8dc1529e75a012bafa866d4a0b71579bc3a0ba4c9405c7d68
master sky130_fd_sc_hd__a22oi_2 48 4d286b08d2049eb5a2a8f8e2afabb16b0d70c98ac91d2cba368dea6ad341b9a9
master sky130_fd_sc_hd__a2bb2o_1 58 0fafac4cf4cace7d60d9f09d693612a55746f828b6935a3006c431a326584e4b
master sky130_fd_sc_hd__a2bb2o_2 10 4fd119b4efce8d1a2bf84c6bb5944e8bcb600c21fb1624ed1bf33e61859b8f97
master sky130_fd_sc_hd__a2bb2o_4 1 80908802f576b89bc9915fb3ccfd7a4811c68eebba7bb5bf91d34fbd35f934ae
master sky130_fd_sc_hd__a2bb2oi_1 51 90d1fd394820d4e93290e484ebdc9a7037ede083724139d7ea03b2a6d0fedc14
master sky130_fd_sc_hd__a311o_1 5 8b6eb9289354c817759f283b236f94a63763ecfb82e2ae12cc83020ee3b58ece
master sky130_fd_sc_hd__a311oi_1 5 27c30189e80de80d4df8948659ecff69e526b8ba6f2d94e5d3e099f1a6a7434d
master sky130_fd_sc_hd__a31o_1 3 4c9d341c560000cbd3d9f968eee3072effd589bd3078d666982c16c79def38d6
master sky130_fd_sc_hd__a31o_2 1 62c1d1f5849e0500ca381b316f9423a82e17a559512cfe3326013838f891ae6c
master sky130_fd_sc_hd__a31oi_1 36 4501a290f8c9988b842ea2162298d3429b4be2c70f7d06279256f77c2d38c902
master sky130_fd_sc_hd__a31oi_2 3 e23382dca332411a5c439602b0d3a151aef2dd73144b8b1f6819266e78f459d3
master sky130_fd_sc_hd__a32o_1 289 4b494c418f913467e8ef091c847c72490aa132e3d024ad1ad5170378a34a13e7
master sky130_fd_sc_hd__a32o_2 1 cecb9d5456786e9b3185633cd1dee91d30dc886607896ab32ace52e1c2c2585e
master sky130_fd_sc_hd__a32oi_1 1 820d1779e09ee88475cb362680cabbabc5b73e4352ae77cfcff77fada36724e9
master sky130_fd_sc_hd__a41oi_1 1 447c0850375db76c0b2dde8f37c1a63f5abebf0720bd87063ac9b9fff2091c6d
master sky130_fd_sc_hd__and2_1 250 263149fa06ef10b89d78ea0a9e3aa16449040eeec8bcea42ca9118702bc4d264
master sky130_fd_sc_hd__and2_2 41 540bab64d2a8aa124eeff7d714025a5438ddd060bbbe2e5ad15e42ff3b1f5c1f
master sky130_fd_sc_hd__and2_4 35 81ab8eb4bbd536c4ceb0c858024aa9cc0b455b6a5a950b24f1762c88b2ed224b
master sky130_fd_sc_hd__and2b_1 15 d32f564c27b88e4f85515a405a77ce3e23a68f51326f8a66336f6313119dd5c7
master sky130_fd_sc_hd__and2b_2 3 41b989149de55f483e95cd0302e40e139ad7d43bd3e3dcfb9646410ebd25c6d4
master sky130_fd_sc_hd__and2b_4 3 7419c28bba9df22ec4cac175f818aaabdd2986fe2e7a4cdd671f63126ef74034
master sky130_fd_sc_hd__and3_1 23 99aa5339b6dc8f32c8e76e00f9e6926f1a6c7c6ad719cdb32e50658b3216ffff
master sky130_fd_sc_hd__and3_2 8 34c5e97859b7c2681feb9baa388a3a84fe6277ddf2a32373f3dea2f52ce769dc
master sky130_fd_sc_hd__and3b_1 1 d6e4d51a0f5a308645b66f6f035e2b12432a737aaf830a23db1c7c99b7090ccb
master sky130_fd_sc_hd__and3b_2 1 856beba741f5cf9b70053d835562dc892bf062efe3a95e77562e653a98978393
master sky130_fd_sc_hd__and4_1 6 2748cef1bb763ea53a404b5f8eca2efa43e40c997af1f564012af5101b824842
master sky130_fd_sc_hd__and4_2 1 3f507f1695e50e8bb40c367db1f712e4329aca4d757777f2909407aef1b43930
master sky130_fd_sc_hd__and4b_1 1 f6ac525b998dd3c2b172664be9e7e7797a47e1d6c5417187748292db17f688a5
master sky130_fd_sc_hd__buf_1 1467 8520e6f377160c81de11662409a89e089daee79ec4d5c36a757b43a8d3b6f1fa
master sky130_fd_sc_hd__buf_12 22 375e80a704713dd870f67bc531b3863acfa2ebb91c8580beda97f4c89ddd9fd7
master sky130_fd_sc_hd__buf_16 6 79b3cab96bcda4283660f35280c5e05613468aff364cf24d04cadaa3197a0e98
master sky130_fd_sc_hd__buf_2 1729 951f9d67d6685d9e55509feb5434101df667589ddf0f93e3a4c1b07ff96803a0
master sky130_fd_sc_hd__buf_4 950 ae6fb93a919434a8e9555df4626d07bb8b866eb7ab7534398c0d27036ca9e1f4
master sky130_fd_sc_hd__buf_6 307 49a12e809f8b17b177f9688738dc6dc698b0fbda2ad32c803f65e957b90b17fc
master sky130_fd_sc_hd__buf_8 27 fca583a445438755da8a65737984433584e64ad958efdcca6cdf2df02530507d
master sky130_fd_sc_hd__bufbuf_16 2 f9ed58d72e4faf36351ba11d903028a516ed1a6630269156f22594ae290b3716
master sky130_fd_sc_hd__bufbuf_8 4 16d0418da691d1b860999c7a0400e722082e0a7329f17e41819b5edaf6238146
master sky130_fd_sc_hd__bufinv_16 1 ed9f1d0104adf136111d84a39574b32144d430b45d1bded87ace2b8219e470f0
master sky130_fd_sc_hd__bufinv_8 15 2be4506b82ef0756375013b74ff90ac505c32420779f1b82771615bdf7791d0a
master sky130_fd_sc_hd__clkbuf_1 447 84e145c37e37e2ac41e4a883bd6718d6f52e32e2a243c3744bc38421e3963005
master sky130_fd_sc_hd__clkbuf_16 118 a90d11f5d29fdc3d0dfc292062dcf836e80c8dc0e209c742608a143e52cc9267
master sky130_fd_sc_hd__clkbuf_2 27 b6247a4dc48841f95b695f48c55809ff664303501edfc4e69d504303f42761d5
master sky130_fd_sc_hd__clkbuf_4 389 b4bc4be6d9254504602c078d3c4b0efa763501f149adb331b714b3d7b6709bf4
master sky130_fd_sc_hd__clkbuf_8 717 e03912f7760e0ea2ba12da1b5aac6a4583750d0112c223e6d8bf72dcc25a26d1
master sky130_fd_sc_hd__clkdlybuf4s25_1 2 faeb1f09b8c1b1b511c1b9b94d7910798d808843612882d2394839f9e8ca53bb
master sky130_fd_sc_hd__clkdlybuf4s50_1 142 892012f1edd5f2629a80ed0e7b91dace2521b5d6b89e6373ad62a0c9d8b35fb4
master sky130_fd_sc_hd__clkinv_1 53 9763beb72f878d73e120340f5df1295a7e2c53c439435fb35786981d40f4ef23
master sky130_fd_sc_hd__clkinv_16 20 3081b0cf54c4dc91eee981eb1c36b95f78353590ffadb2a862455862abd8ca57
master sky130_fd_sc_hd__clkinv_2 29 f16082891ae7e45015f8209124d06ed83142971055bb292ffb1cf9ca2a24fa14
master sky130_fd_sc_hd__clkinv_4 62 67a821ad6e1cd9b2cb964fbb552faaadec1cd2ef398000c333a974e45b9cdc34
master sky130_fd_sc_hd__clkinv_8 115 28ff36e91a1638cfe395ec71e566b00ab9b3294c71d9bc464fe8367bf64f55ca
master sky130_fd_sc_hd__conb_1 139 22b68f92c81c27fdb7778768bdee5ea35a8c048a451134f9b0b2bf2b18f107a9
master sky130_fd_sc_hd__diode_2 77 38f1a81758efcea364d843a37a6c7721a4e04897db005f806115b6c145495587
master sky130_fd_sc_hd__dlygate4sd1_1 4 9c64e3e5650b2776c2450ea6b897a2b55a4c1dec3743e64e6554e15ea023fa1d
master sky130_fd_sc_hd__fa_1 586 6bf4709416ff18c861dfc5500307359b28c8ff733ed1f07840eee9e5ecd56349
master sky130_fd_sc_hd__fa_2 704 b680c9149ea76b6533dec8d93fb4e5f99a8906905c5b5ee802faeaf2c9aecd8b
master sky130_fd_sc_hd__fill_1 15851 f0f7be25051c7e8435cfc2cbb9b22558afa96a25f2798b7aa1d67d2ce56aed70
master sky130_fd_sc_hd__fill_2 14357 e93e855fb3fd0cb8a304ba3f416f24b52a8043cb385c4115813a3a1d8e7cc5b7
master sky130_fd_sc_hd__fill_4 12671 5683fde09af4b353c169228aba984ea3004d11faedf37d701293bf6b90e36f9b
master sky130_fd_sc_hd__fill_8 23137 5d992f90e566f5608775283fae73b991f8ee13938847152e93371cb6ee1bff87
master sky130_fd_sc_hd__inv_1 3848 0eb1346708703d8032a05acc2e8eb1f2136874e4ae6febe87b0844b76490f0db
master sky130_fd_sc_hd__inv_12 80 8cdc2c819a9a13a2056f6d323ce785a758ad4b7a232cd6096520c559bf44e9c5
master sky130_fd_sc_hd__inv_16 7 e1d2402264e6511bce4a2f871ef8cd4238f0495da0994e5c3daa68cda9a439f2
master sky130_fd_sc_hd__inv_2 2200 d1675a7666050156a4e19254a128d7bf91e9ab3ac611bf2aaaa1c381b748ae50
master sky130_fd_sc_hd__inv_4 1179 621edc7746b28cc45e758ce1842dc1934aa5166ce867005166fad0c298d8826e
master sky130_fd_sc_hd__inv_6 464 5453327aa98736701717399f2ed77201e8ba3e914258b3b028d7c1b2e6a86e29
master sky130_fd_sc_hd__inv_8 277 9ce3c31c20acc0f868cb88f6edc551edecd9a2d75ac6f46d76720d5d31e9527b
master sky130_fd_sc_hd__maj3_1 105 658155f17c0696463593365f513525c55b7c4025dbbc6fd3b5a121c432c19847
master sky130_fd_sc_hd__maj3_2 17 773dc2bc81114da3eea89ba3c712c3ed0b0672a1b6570920ae6c0f48e2fe89e1
master sky130_fd_sc_hd__maj3_4 32 9b14f1727fcb1e711ec76670e20bc9e266728688e614fb7cfc59531d15c9f14b
master sky130_fd_sc_hd__mux2_1 4 8d7ca001c47346913315d7141a1e9d0efddf9f2748501119286a4d38698ebf9f
master sky130_fd_sc_hd__nand2_1 1381 a4126edf36696c9585239a0f05ff4a3c6fc4b7275ca1681f3f49ebb64ecb3fad
master sky130_fd_sc_hd__nand2_2 82 415512fa9db7e59d8fd2d2f2a294242fa1a2a3dc4f75c85c5ab82e307a0e80af
master sky130_fd_sc_hd__nand2_4 2 6a96b71bde3367a96666a3966956969997f19b271201e0d3f854b6520cd17f96
master sky130_fd_sc_hd__nand2_8 1 69a18fd2db77baf0814539f25df3cdc33f04c1ac5c3ef9f2ebe287722c667f2e
master sky130_fd_sc_hd__nand2b_1 134 366248b2eee74f951e3690868ae9958f0c8464728ec290f427fdd1350adeead5
master sky130_fd_sc_hd__nand2b_2 5 a92fcf32e662208d583c2b9841f9a4ef60c6b15f45656b4c1487f400c37132c1
master sky130_fd_sc_hd__nand3_1 267 200b00552a677bdbde89f6941373e338bc5760da07dc6678de4847c45990ed2a
master sky130_fd_sc_hd__nand3_2 10 893654ac700d783f13d34fb2ae7c297fbc75d736bfb9aabf4b4c5961b8ea38c1
master sky130_fd_sc_hd__nand3_4 6 3684c7247349728e5cdfbcc667883d691fdf0b5a66b69d5e4b368b4b770f024f
master sky130_fd_sc_hd__nand3b_1 15 bb217b4771d53222b31dbccd1aedbb2a5a7bff0d3348a373c10d0a96694e4353
master sky130_fd_sc_hd__nand4_1 84 dc824fc2d826d1faa3cdf18e36f81875965f51c61eba40822e66ab73e370727e
master sky130_fd_sc_hd__nand4_2 6 400834cf2a44dc433d2997d1c381c7755ce6e92dac6f9d84c28c94bf8140bb21
master sky130_fd_sc_hd__nand4_4 1 dfb5f688763ca3861636bc199fe3dd52edac7e197ed7a4f9381287bf1f3be690
master sky130_fd_sc_hd__nand4b_1 9 743d72448f4a0c1c60da95273cdebef7e44041accbe4177912c678e1695db727
master sky130_fd_sc_hd__nor2_1 771 a25093a098079005494354ff502875a58bbb0c5051dabe9b1e69fb4166586a21
master sky130_fd_sc_hd__nor2_2 90 9e8dfda6e6178d9a062c6d7e627dd0604486e29fe8d1926df32a513840378497
master sky130_fd_sc_hd__nor2_4 13 6de5d8eb96e3a160b2639fe118a9e0ace48dcdc4074653890d3cf56652cd1e8b
master sky130_fd_sc_hd__nor2_8 1 62e0b64309ef100553f980fb09370f54ec8fa092318f464420bad9879df0c300
master sky130_fd_sc_hd__nor2b_1 521 8758482595ef981aa3bef17d785eeae89a6233dd5b8ec701e81f130d7d84e7c5
master sky130_fd_sc_hd__nor2b_2 22 cdfaa21d1315cc7027f2322987fc97dd9278b2230019c102c25aba2f6e87d08f
master sky130_fd_sc_hd__nor2b_4 1 8959afdf8f4370281d55f781bf0a19418e8bd25944455cd99e7505c47c9ced2b
master sky130_fd_sc_hd__nor3_1 162 0f1aa417b5bb5c0758cae9f345e369e1bff30a2f0b2fda7acc5240053e9232f4
master sky130_fd_sc_hd__nor3_2 7 957d27b64818ffa171b68b2e6812fac9625f84b8dce816e3de76e887a7162184
master sky130_fd_sc_hd__nor3b_1 4 3e45803e7edd33b117e8e7051b112492a67c9cf7492d00791d7edbac83bf1183
master sky130_fd_sc_hd__nor4_1 31 c9d4ae304e83a29c2fef3e5d371be6f61c98ec042c4beeff8f540eed1c5f5c17
master sky130_fd_sc_hd__nor4_2 8 eca5d313233911d6bdbc48997f6eb33edbab7e863a2576bb91d7a06dff93e277
master sky130_fd_sc_hd__nor4b_1 4 b5022c2747f5962f7ab979ac58d24db52585251dc8c935b3470ee219bff34642
master sky130_fd_sc_hd__nor4b_2 4 898aed4cd378a85a36d7f968ebc294e2f8be664a8a8375d3da24743a40ea1dbd
master sky130_fd_sc_hd__nor4bb_1 2 c61328e918a1b74dee2075afd9f7f0dbe64d07ee7406feb26ed2c7fb26eaa700
master sky130_fd_sc_hd__o2111ai_1 2 53fb2a6282aa48f8944024e2fb46672bb73b90fe08d110da59c263ccdcdc4def
master sky130_fd_sc_hd__o211a_1 7 d980885f6a8f3f63bf7a2d266f7884d3d54aa5bf0620aa613ee8e86d030c96e0
master sky130_fd_sc_hd__o211ai_1 78 b505ace77c7466749f5c6c7b834497166fd2a592a3ceb5b15763f891249532ec
master sky130_fd_sc_hd__o211ai_2 5 5b036a534f4bb65c1ab8cc449912d0aaeb71fe7aaf34ec6ec696d2b0e2bca48d
master sky130_fd_sc_hd__o21a_1 46 f1c12436655e2757d20889374247edab4963b514381d12798080788f8a0e8fb0
master sky130_fd_sc_hd__o21a_2 1 7d23542b2651f1dd12fddd8f707cf7622146d2af4cbbae0a644e143cf31a0511
master sky130_fd_sc_hd__o21a_4 1 09c7dc12b2e59749a7ab570635ad5a7e494336a6235a2851db0dc3fe2447f88a
master sky130_fd_sc_hd__o21ai_0 713 a6bf55fee77b70821b5f0363926a84e8ca52f92dd00eb2244ca3b780551f4dca
master sky130_fd_sc_hd__o21ai_1 319 cfba9ea84fb93565cce02c39c06890c43c0c4785befef6884edbe284f15102a7
master sky130_fd_sc_hd__o21ai_2 62 656fe597c58ed214adaa131dbb37782da69d23c9ffccb8b5058187068289e7ca
master sky130_fd_sc_hd__o21bai_1 15 9404293320d72e487b14ff2ce8bec18c990296586988222696d1e5fa59423cb1
master sky130_fd_sc_hd__o21bai_2 1 7510a6968e9c05cfe660eb689e4fdb5eb6e85e889bbe033cf87258e6c89f52c5
master sky130_fd_sc_hd__o221a_1 12 60f17e13a61bdf92f61a77b49f4497a25834e99e019ee383497b8c49b48eb22a
master sky130_fd_sc_hd__o221a_2 12 742aa0c9bdda46cea525a017c522f7c4143d5ed6c1ec0f6fa5a1bcfe24ed08e8
master sky130_fd_sc_hd__o221ai_1 1344 ff7e9c609ca02692e186c7016f42d37c3d13dc0beaba180f2b900b286d1461cd
master sky130_fd_sc_hd__o221ai_2 36 8767a3cb714641bbfdc1d40023111a07e7238e4ce4acb490db7fbe94e12cfb64
master sky130_fd_sc_hd__o221ai_4 3 cd6aaa9ef56fb75e5223d44ef26fbef9297b5359f38205de576d00bb7a0767a7
master sky130_fd_sc_hd__o22a_1 63 11dbfad555a84bae33f9728962b5d40cff17a7faecc9ee11ca7eac108fbb402d
master sky130_fd_sc_hd__o22a_2 4 75cb7b15d921da8d3268d416fe6f5bad4aa0b26a143862859bfb86dc86629fa2
master sky130_fd_sc_hd__o22ai_1 855 5d9269bb324152b070bc66f35dec7f7491fb0907488b29fe3962c813ce324b5e
master sky130_fd_sc_hd__o22ai_2 37 01eb76283e01f08972a0290c7b9d39af161d02bf14795a32725b38768403054a
master sky130_fd_sc_hd__o2bb2a_1 29 3fe1e6e0114f1874d817e2f346634714870453bc2658bdecd7cc00c5906e9324
master sky130_fd_sc_hd__o2bb2a_2 1 3580d18e38128254dc8177ee31c62efd3c15f66625979de06efeeee07b4d3981
master sky130_fd_sc_hd__o2bb2ai_1 30 3d8bf62abf19f112903837905be7247d286a4d1db6ce2ae988ebf70a343f53b4
master sky130_fd_sc_hd__o311ai_1 6 5947f090d00270183c68944273d4c5c76a03c5dbe48607c3c5191c9dc60f8467
master sky130_fd_sc_hd__o311ai_2 2 4e6e8850e0c421836d16ab0588d9c48a36ba4b4c7b1e2c06f0b798dd720fe227
master sky130_fd_sc_hd__o31a_1 1 37c160dd0025d0ed6e06dc7103cb06b00ce2ababc0a0f20d0ccd2fd704275ea3
master sky130_fd_sc_hd__o31a_2 1 8519f96e3c32a869d2d0d70d2bf7a0abae4e3fd13e17c9486d71f3c279c22018
master sky130_fd_sc_hd__o31ai_1 1 2297e3df5ced755c0b31ab12874d5b0b9ecc3eb8fd281ecc02f6e1eefabb9cec
master sky130_fd_sc_hd__o32a_1 2 16e3e36995e060ccc6f6fb41f0a7e111bde29b853707c67d6d2f757c202d0ff3
master sky130_fd_sc_hd__o32ai_1 1 80b5c515c5b71b15f426d31b90f86655e28340357999cdc549adb3194d4688cc
master sky130_fd_sc_hd__o41a_1 1 ee036f9d759d3b9ed3d80cebf4b7c0be263b1164d1f87627992f31ed397a25af
master sky130_fd_sc_hd__o41ai_1 1 3f4af1864044aff730c77a998207f9f872b3f20e0d8c74293c9e1de7615aede9
master sky130_fd_sc_hd__o41ai_2 1 932168239bf61d30767c3bbbbc3d5ea1fb1485f43da7b9461d4c37cbb48bb996
master sky130_fd_sc_hd__or2_0 27 f41ef6299e062333ec9730fadd38ac92305c2aa8b6fd8c0b937c803b6984a8e5
master sky130_fd_sc_hd__or2_1 26 00bdedaadbe1c3eda1a6f28a170ead547828a339f4098aa1204b1b232c5e2859
master sky130_fd_sc_hd__or2_2 15 b15b67398bf618b5ed0e41310d0b868ab96f5d312f51dd455565d2a6d9a50a1a
master sky130_fd_sc_hd__or2_4 7 aee45c7acf3baec104bae27de9ccaac5e41e67f0f1d2e31e79c0745e766ee8e5
master sky130_fd_sc_hd__or3_1 68 c06a0327a60768d6e9539c2d5b6da2c9b52c40d7edc7350db15f9302486116a0
master sky130_fd_sc_hd__or3_2 13 d22b9e95f9de5d1e63de85a7ca51bfe09d3aa560e7454e0a7386ac399bb2dd14
master sky130_fd_sc_hd__or3_4 2 ae3872181f66902eaa8c8773b6443900cbe9a5b9ca25973aefb0e2ad9dd08a4b
master sky130_fd_sc_hd__or3b_1 3 030005ee1d9021aff5d5c02442820417edfcf998dd1281595bb273748eb1ed4b
master sky130_fd_sc_hd__or3b_2 2 c7ac2de77e51e700da577366ad37455ed52057796616efbb8e113596cf8809a9
master sky130_fd_sc_hd__or4_1 21 623072ac4c51d8ddd4e52ba85cdd3be590bc9dcdcb5b558edf7b0924857911e2
master sky130_fd_sc_hd__or4_2 1 f85e1dd2b515966b84a19bb27db5e238c26592cd7a2623c22a5131d547bfa5c0
master sky130_fd_sc_hd__or4b_1 1 c49e1951e20ded81c8569bec500602ddf95850e0da21ed1330cd62a47860bb09
master sky130_fd_sc_hd__or4b_2 2 e04ae68ab3daa0b7b47dc53c810e6ca3a2fb73a691d83b32949cf4217998164d
master sky130_fd_sc_hd__sdfrtp_1 1382 934c2a66f7e6b14eab31c8c15f79540379a15641ec5d12901ed44b41a99ee2a6
master sky130_fd_sc_hd__sdfrtp_2 257 88be57fea33b5103ffa4d37e4e5e71a3394d5b0fa4fc78aa1d67f795ab5b3554
master sky130_fd_sc_hd__sdfrtp_4 26 031e4235d42bf7e576d025d48c616f1fe7ecd77a1baebf9c6d6f87f4137ca4cf
master sky130_fd_sc_hd__sdfstp_1 96 c95e3dcfb5d9a92200771ce09e0c1c057a49682027d812b74d798da4ad1ad72c
master sky130_fd_sc_hd__sdfstp_2 15 b9c4afcc6da053aaadfbf53b05f4cffabb7325ece87a793a2eb3c63ec6eacd9f
master sky130_fd_sc_hd__sdfstp_4 1 ff1d3f35bfbdd18bf5e81da99b38800e6bcd11906b4e2f0c0bc6ca121622c186
master sky130_fd_sc_hd__sdfxtp_1 4945 59c88c2200c11ca74205dd5004e51e6c62fa44fe492c53b68ffb544fa6b2bfdc
master sky130_fd_sc_hd__sdfxtp_2 713 ba89d57439a7cadb3f554895675588ca349bedbbae7bf17741ee60887711a035
master sky130_fd_sc_hd__sdfxtp_4 113 6aab7c4457bfebb70ea97595cf8ce599c21c978bbd6123594c4b4fbdd1d0c904
master sky130_fd_sc_hd__sdlclkp_1 55 fada4c9dfd3dc04ce090df54ed86b0fa7b5a34e70f4cc56a2f3ec9edeb00fceb
master sky130_fd_sc_hd__sdlclkp_2 4 3a6f425bd836b42d848ef3e49842babc02069519697dfa4bcd1ddfcc47b4b2d9
master sky130_fd_sc_hd__sdlclkp_4 6 a8931bc021ff1ef63fa26fd764b3493bb88912371b6ad5d613e05e3437b2671c
master sky130_fd_sc_hd__tapvpwrvgnd_1 11596 455a92f8c588f2dc32ab51fd261e82a050107f1ddf8582921c4773ca4bdd6297
master sky130_fd_sc_hd__xnor2_1 119 c78035d5ac8615f0e78eb52e821c11adbf2f33f32ab520e8de5c34a423f2a493
master sky130_fd_sc_hd__xnor2_2 2 cf32b9d56093e44faa1a39de28aa255e2417b25dd04bba2bbd9f5e12f08d7908
master sky130_fd_sc_hd__xnor3_1 3 3b442295f8d9d7494b4c77e36cc1524df6ef548dcfeadf02ed740f8e404fd1c3
master sky130_fd_sc_hd__xor2_1 291 9ad8b4212b8f1c25a8f36ede466b1afb52b39fcbd60633379e59fa91d559b114
master sky130_sram_1kbyte_1rw1r_32x256_8 6 85d13c31c4f76d31850e956ebbebf24ef00b89fa1a246fb77f9b8461ceec8644
master sky130_sram_2kbyte_1rw1r_32x512_8 2 7aeecfd253fb5b4ff8a1070030d3e4d12bf6d2dbfe619fdafe16c73caf81e413
layer 4/5 12728 9773b6bd358c3ae21e52030328537fd2524b8ae4419d4a530bbcdb9e1e0ae624
layer 14/0 21 0a345006e9156b01b2b9119ab6b63332806ceaeb598a845671c2f5825b9e05a9
layer 15/0 2 a56dd6245026611ddbc13ca38a5fbdf443ea3f3032cc17e3349edf25e01b8521
layer 22/21 2371264 800f75d04ab417f944111c163cd2d3a3e5b5a7244f3f40d513f445677d5cb662
layer 22/22 682240 e7008843a90bf349eacb4f8adac77da5d326e6253a2ed36a0383070c7b9cce9b
layer 33/42 8232640 92d4a799b05e7a22b0e9cf91a6870e86f29a29cbfd0b877f716a25f6ada61c4b
layer 33/43 10125440 b6d8c0d881e175fd3ef5af2a76fd1df0ee1328ee4e66b29473893fea1b7f909a
layer 64/5 231463 17af5ed4e85e7cbf8e4cbf4a5426f5202899e2a2088b9ce69bbe253b82c0956b
layer 64/16 238641 28a2d052ad2b1aaa358cbcd8c79a12d750256b395d9c224e3781188d81153623
layer 64/18 8 6d0f9ef998122b9fd7b04d7cd09470abc28dad99877aa1da5cd6ec4f62b5217a
layer 64/20 355723 d3129519b5112520d7df0d5aef7ef079bf228c0c3dd981c7a69318e028c908e5
layer 64/59 231475 87ed94d6a8bf816cd639321d716258ff71a60a0ee944e5e33cce8664c476e920
layer 65/5 288 9a2a73492b5ea6673bc1be86a977338f910a1e1dfe52501ce189eeb0d65b6c95
layer 65/20 1609696 e6fd48136b68e0cb983e303c030e0beed8f0aef7d5242c82bab6a386badd23ab
layer 65/44 582696 8d58d0f2aea8fa0c0b1e9ee5ab3a165dbcb64a2426fa0b663d1936800425ff46
layer 66/5 19648 1b467762a359fa540e87cc692b550ea18f750405f1fac3a74dad8204a2f136d3
layer 66/15 278 427fb33dcd47eb87e61ed18ea5f46d981d1ec59dd607dfc1d72258b8ddfc3a54
layer 66/20 3270354 0b8c4fa07b04c4f1df89dab63ab269ce35eed34e7abf263e230c8840f4437e8e
layer 66/44 8126979 f95a342ef148a68feb884c191c58305261ea1148e2a25eadf09165da0d3977e4
layer 66/83 3059712 719e31c0724df33f084e7892910174255dbe67b08ee137cf67184bd5ff5f4cc3
layer 67/5 546978 35daf52fdd0c22199e9c0279d0c48d1d6c6e43ab86c84261551c40abe05c177a
layer 67/16 701849 6b8d2676b563e18b56e53f6f81630e8a9c5e16f79eca303eea21287689b781cd
layer 67/20 6689067 1ae44fb1159f1a98e453de60c7193be92ebddaec1604a473ecf935dd399592e2
layer 67/48 14453 0bccdc5d1ee8a4014c763cdae1fd84c03efc9d16d808df694a051b8b41270a60
layer 78/44 289252 526228421c88fc46c12d73f66f3bbb9ca563e28be32e40005621ee16729fd94b
layer 81/2 174720 6e8ba8489516e41fa55441b2bc4402924b51f0955530f0e81bf3b77a9661f08a
layer 81/4 391097 4578c582b4fef5d8079fecff6e6aa326cb1f73ea50257977fd15646aa273f698
layer 81/23 77 434a002d83cb5b57816963e17c43e31620070211bfbc50d477f4fc38025332e0
layer 83/44 4383365 fd76b9dd1befeb151191181a118ebce71eed9097c3c9f2b22bc963da747c30b0
layer 93/44 1062439 c916ad09a9b2628a83228d764a4fd7b728c4d7dc0d3ac35b8d0ac1ebb36d725d
layer 94/20 720151 46b5fe10c38da7bbb476db130d5b963a28ed5ef765e625080d11e1f67e39b930
layer 95/20 966657 c168756c04c76546ea4f7afb594c64d5492ef0b99f2c1d7d2cd72bc77c088e02
layer 122/16 235323 1d8c64ee4adf6ffdbc453c03132b07dd4d8123e27d2a98001398d067d71f101b
layer 235/0 1023360 daf8627629296af322d73bfb5badbae8ca69f334143cca9fc5f69112946a905c
layer 235/4 575586 f2c072a2b72e504fcfeb91d5ce7f6f45365efcb4fde0033981dce0767e881bb4
layer 236/0 40973 a416e0b5f329985b8282739e7517e8a37cbe62453b4be3057a2516efac2cc15e
