# Written by scripts/base_layers.py record from the released base revision.
base_commit da8a2cdffb7409ebc9b2662839a45560ed00cebe
components 118921 98edae4ee772dc98a892a0577bfe7f81f03745f236c5bf4d1c688435f67f0d19
master sky130_fd_sc_hd__a2111oi_2 2 d153d941540ad3a094649a35a8d7a46457be7230edd013c722d00c2017654a45
master sky130_fd_sc_hd__a2111oi_4 1 47a39dd5a1c51035686c6bcc1427fd4aec05febebbde7413458bfb1e4faad687
master sky130_fd_sc_hd__a211o_1 17 6db92bc7734a81eb6ce07c2ab5dfa326b1f490a7a58c90a1784f37227c3e4517
master sky130_fd_sc_hd__a211o_2 29 6b0f977b7557127e1359582314359a99c01d9d67f16bc5a4e7e4b2784a627da1
master sky130_fd_sc_hd__a211o_4 21 22f744fe44e588bb8567c21ee5b91f11c852aa6df151fcd7984645254c490bc4
master sky130_fd_sc_hd__a211oi_1 30 cf3b8537ce5b7455d3da72b5b7d9b1ffca1f0af63b0e796533a1c45da7835405
master sky130_fd_sc_hd__a211oi_2 4 d79c42e77a89594e6866ad0256e84992a7c1eb59183453a10fcfafa88af81e3b
master sky130_fd_sc_hd__a21bo_1 2 b6af7a383b34a0d7c8a1a0fa6a215f585a2b81caed80a1ab8ce7f45a7bc296ae
master sky130_fd_sc_hd__a21bo_2 1 842db53ab6c42e85d60c651c1858d0d4fe2778f2b9798ffaf7e961d9b1a131ef
master sky130_fd_sc_hd__a21bo_4 1 e8b30ec495b30cb2e61ad8012293010f6074ec6b38a713621444b948ada03d5b
master sky130_fd_sc_hd__a21boi_0 24 a8257e662a383dcf5b7848ea3ea509a41bcf50cfddce085a5469e459c0a68d96
master sky130_fd_sc_hd__a21boi_1 14 a7d457a54dbedd6a1faddae6f840086330f160da14c9607c2028b0dbe15a12bc
master sky130_fd_sc_hd__a21boi_2 2 e7285915d4d348d0b34b69fc8bae42080663c335bc5c3aa4022e4a5ce8947d29
master sky130_fd_sc_hd__a21o_1 70 5e11b878b0be26bb86d6e581a03468fb29a837956561eccfe7b6daf795911ac3
master sky130_fd_sc_hd__a21o_2 12 12f48e51b9b71fd635001bef5169d27f4392efde8c920d2f4a083fa4e766a4b9
master sky130_fd_sc_hd__a21o_4 1 aa5166b472233162f54c0d6b5f4c86974d65faee031c832006f02709fd053ffa
master sky130_fd_sc_hd__a21oi_1 858 c3650421a89a72e6a15d478e2f5a9fb3bcf5dafbb434218e902c55ee3568d792
master sky130_fd_sc_hd__a21oi_2 58 b2793b5c27de24cde16fd0944e0f6b67234b08ff19ab2d40295c8ed3b64939bb
master sky130_fd_sc_hd__a21oi_4 2 231e726e96398dd20295d949ce64e30916ea885e8d499f2d270a360f33952c0e
master sky130_fd_sc_hd__a221o_1 167 a0750bcfbbedee60b713b30371e8c72966407bc004cdfc51d7edf53d71e9900d
master sky130_fd_sc_hd__a221o_2 20 2b4fe825f4fb463beb214a674133f8a2f514f2c895680e7db12e44996bb8032c
master sky130_fd_sc_hd__a221o_4 8 5b34120d9dc43a66b52dfdc63c113aa67cb2d3624532418d9a5286f85f50d490
master sky130_fd_sc_hd__a221oi_1 542 8c147c1be3d22f909204987b57c70a344e98c69371d90446310a166ba59a8112
master sky130_fd_sc_hd__a221oi_2 116 470ef02b3aa8b2c6eea7d6de52d306832c6d1a6489972defcf7e1bf3d850eae7
master sky130_fd_sc_hd__a222oi_1 70 a1af2afb52b7124fd66473a72000b732c95bc73242265201aabc51264ba43396
master sky130_fd_sc_hd__a22o_1 3327 7480905669d508b80f4115381fcc7a89786f8fcdf5b76ce7f4a75cd51c7d4726
master sky130_fd_sc_hd__a22o_2 93 247d7c47b53446ae11a03cf859ebaad82f3bb9992fb25cf0df5731c5c8613a09
master sky130_fd_sc_hd__a22o_4 8 afbe902fe37915c39f35a83de5ef9aefa414bf590adcf69734062926de230dc1
master sky130_fd_sc_hd__a22oi_1 853 b7ba2958aa879d820d2926198e94020fe152e93d57be8cf8986f6d7d0599d577
master sky130_fd_sc_hd__a22oi_2 53 85cf26bda9096ca78dbf14d2bb97be077750b74ccfa132f27ed378dd3c357bfe
master sky130_fd_sc_hd__a2bb2o_1 27 30b5a884bb1ceff90cc62965f1ac061c6a5ea2f932793b353247afacb6281bcf
master sky130_fd_sc_hd__a2bb2o_2 1 e308586014af458e8063e986023ac832dd70296589b4a885089a9b12f2800caa
master sky130_fd_sc_hd__a2bb2o_4 1 c34da0aaa254a688e19507328199ede06d298ec26e5d8a657b1e8ad4573aeac8
master sky130_fd_sc_hd__a2bb2oi_1 37 ac17a853e5f8252b990af42d91ac5ec11bfd44afe180574079b9984da767b4c2
master sky130_fd_sc_hd__a2bb2oi_2 1 a33b18f805ff512c539740fd3babe89282771f713699446696e02d1dd04ca649
master sky130_fd_sc_hd__a311o_1 1 0ee44c67faeea10f36cb9b17d5d27bf97788d09b3d9db1f174cc063945b0cc44
master sky130_fd_sc_hd__a311oi_1 1 e74dbed47ce7c49b6ae7f0bca15836136a5606612ee98185fff5af5b02d76994
master sky130_fd_sc_hd__a31o_1 1 dae0aa4f6a6c03193419d9fc225c15032454978cf38eacabd0f96afa95aed333
master sky130_fd_sc_hd__a31o_2 1 4b3d8c2a55d4be645a8155e251142276cd8455b7369a5029a1b0f60192e2f8a8
master sky130_fd_sc_hd__a31oi_1 27 bfd1e5ac3c836497fb7b90cf81862bbf4e75d2124f0948e76b274a71232b4977
master sky130_fd_sc_hd__a32o_1 325 fefe54504d5524b76d9253e962953368b5289bf135acea52cd8659c72c5fd5eb
master sky130_fd_sc_hd__a32o_2 11 04fb2e01140f5253d8846b14e4f2c38bef0b1abd16383c1763c05220486f9e17
master sky130_fd_sc_hd__a32o_4 1 26e8090f0083d4b246a3bf8da2c74ed1853218228a891f75f1f09114456b51c3
master sky130_fd_sc_hd__a32oi_1 17 cf9a73884011b62d9ee702a0f79a132eb103a330949c11a54dd8148833d3102d
master sky130_fd_sc_hd__a41oi_1 1 1563714270158901f132da5271eb7498530201768477df37725afeaac3fe6424
master sky130_fd_sc_hd__and2_1 352 0274f387a6a60355f6935668d9f8eaa36e0496c60e742f245a6fc9a121d009be
master sky130_fd_sc_hd__and2_2 53 c047123b9543b40fc8f4edaa2cb235423d9155278b315d6540c450fe1bfd27e4
master sky130_fd_sc_hd__and2_4 57 ece8b8a86d67b2c47e8cf70c19070ae9e0297b7fdb6c717c43c98281714db8c9
master sky130_fd_sc_hd__and2b_1 11 d54889692457dd97e03321e5069610eba470c55edaea0640234e0c3cb581145c
master sky130_fd_sc_hd__and2b_2 10 ef3c055dd28bfbb8ce372182b16ded487a0ced44441e0fd79e9cbb1c570ded6e
master sky130_fd_sc_hd__and2b_4 10 813e4616f241e44a1ebcb960c6ff8c35ed25f3fa0b5b0c9f9116c3abee581411
master sky130_fd_sc_hd__and3_1 44 8ec11a3ddd7cbd3fa7e90355eb6c88a6dd376352e6c2175e84825c37754d3c07
master sky130_fd_sc_hd__and3_2 8 41346954e3fc82563255d079b246bc06c651772c1bc10e174251a4b31faf67af
master sky130_fd_sc_hd__and3_4 5 080ef4817920a5af715edc04813d77125c79f1b0481be2fcae10f10d4b3c5610
master sky130_fd_sc_hd__and3b_1 6 7666eb1c109d305d34a0527bddfcf69124fb1973ddcee9d2598ff802c57a9ae8
master sky130_fd_sc_hd__and3b_2 1 2ad452023b0a1a0a4bdd409cea10a1b2953131962dfaa4b30d2904689ff2877e
master sky130_fd_sc_hd__and3b_4 1 5bdfb941e948b3634e1a2d345aa6114a11700d9aef1836f0cbc3ac0c34e99b2c
master sky130_fd_sc_hd__and4_1 13 31007aa268127fe5b9afba49ee35679fc31571d3b406545deeb87c9191b029e1
master sky130_fd_sc_hd__and4_2 1 cee96a44a6d4c8e7e85aa6cf85b96fb1b7506f269f019aa9aa4c6122253b27ee
master sky130_fd_sc_hd__and4b_1 5 21a9e9345b28d46fc86343ba92d22e285f66a400a586ff3f287f26b95cf6aae5
master sky130_fd_sc_hd__and4b_2 1 7446cbefde59726a05418f215da0608582829da24cdb7892ee6272c01628c1a3
master sky130_fd_sc_hd__and4b_4 1 78b42de6bf36bbfa475ef06e054310b71856bb588c847944c6b34f3b925165e9
master sky130_fd_sc_hd__and4bb_2 1 996e0cc71d1849c8a37f3b49bf73c8fdb2d5d0922594866c16937d50a557bd69
master sky130_fd_sc_hd__buf_1 2395 d3e2e6d89bcc483aa07f7442d68067c15a78ff4e6169299f3158a9c02863a407
master sky130_fd_sc_hd__buf_12 19 693b45d406e2eb25626282381364ccee8811287781722344181c9ed98e7892d3
master sky130_fd_sc_hd__buf_16 1 7e7149021a9590de1da5bffb063f0a056e8134a81af4def0d1792486543195d6
master sky130_fd_sc_hd__buf_2 2598 7417a7fe5cf48e68b06dad8a52e873fc8a7b5c13309e62a795354f6b46932b78
master sky130_fd_sc_hd__buf_4 1307 7cb1b0f7cd7664627e29efa14f04658743b29eea72ebffefe5192ca74f505006
master sky130_fd_sc_hd__buf_6 413 2fbe06f2a6b8a9a0b317b06f3b8e97d0b31fda0e0805247ebae6d0abf14518fc
master sky130_fd_sc_hd__buf_8 18 84fc2749c7c141aa8cbac2fbd214a23212f42bfe8ec38544c33b4905b85f8c00
master sky130_fd_sc_hd__bufbuf_16 1 ca5a3903d60fe218f9925be0eb0e2d838acfc94b09ce27fe980bda209223daa6
master sky130_fd_sc_hd__bufinv_16 1 b8a881ed8325487d0dcef643c056b9429dac21e214acb4d13b3c194f634ef7c9
master sky130_fd_sc_hd__bufinv_8 7 e3758558b04f54d9d0c4b0bf75ba57a5ec788cc3049bfdd13c22d63fc204a3e3
master sky130_fd_sc_hd__clkbuf_1 574 02fd30ca48e87da5f617253dc48ef74d6c509edf3c41e7c241b28ac3a86332c3
master sky130_fd_sc_hd__clkbuf_16 311 2727e66552f2c8225cefcb78b3fb98e3f5725d88aa699f177077cef062a1fd19
master sky130_fd_sc_hd__clkbuf_2 146 a72291e900cc86379c85562202d2d89c95441d6b7806ed93791629bc4e320c94
master sky130_fd_sc_hd__clkbuf_4 428 960601fc18605697ee22f21d5395ce6d1e49e69c474fb5cd3e0e6a56b81bcbd4
master sky130_fd_sc_hd__clkbuf_8 184 d7aa3363569282570e4d86deab87ad3bc69c3b3fd63d926a30330b6573006320
master sky130_fd_sc_hd__clkdlybuf4s15_1 14 ee5cb4a2fd3ed02058d459552cc45834858c22be0bf63f203b71af5a70bb6e22
master sky130_fd_sc_hd__clkdlybuf4s15_2 42 45ed7f3481928b3a7f227acf087c30c04d96b9e8e8232b54e0f186bc26065dbc
master sky130_fd_sc_hd__clkdlybuf4s18_1 71 b6051c106ee85933cbd1c10ed2ba5d441350fcf4f852b0eda19074e7bc224c45
master sky130_fd_sc_hd__clkdlybuf4s18_2 48 4ed96c0213f74c4ddff7e36ff221bd40b2af4d6465a6605372131391dc52c3bd
master sky130_fd_sc_hd__clkdlybuf4s25_1 5 69d7470f25bbde48c7756d4d5b2e5fd5595e6d703091432b16a58dc49c45d247
master sky130_fd_sc_hd__clkdlybuf4s25_2 5 0afa1a1879d40bf8fc309077449a3019ba5d836baec8c48fc0fb7c9ead0f0ddf
master sky130_fd_sc_hd__clkdlybuf4s50_1 31 9e7bce0bb47bbd2cf8c281f7cb99b142b1d12b8bf7f01d2e98380de9567cdc4c
master sky130_fd_sc_hd__clkinv_1 52 662d398c536264b654e2b433367aa99acafde3b8430eb9fe7814cdfb161df033
master sky130_fd_sc_hd__clkinv_16 1 0b0c888f72b04477d3a6b4fca463d1df26e4f31ca99af807a26a16a0b472b925
master sky130_fd_sc_hd__clkinv_2 26 789ffe6456171ef9ed40205308a9d34e08e6c248b74f21cfc60720a4c38b25f1
master sky130_fd_sc_hd__clkinv_4 57 20cff50d8780616bfe3dcaeea491cdceff1b7b5df07f54e890dc792099bb15cb
master sky130_fd_sc_hd__clkinv_8 11 beefd6c8f58d87ef34315ce2c3c8ffbc32a2997bead0006fe1b591352cb06de0
master sky130_fd_sc_hd__conb_1 355 66cae5856e8765bdfe0b0c10e753bc1807871e146e861fc3fd4c7f71d8cdeee6
master sky130_fd_sc_hd__diode_2 150 fb4162f0883030be3cb97f052766507eba63dfd73b025b4c32f139df8a655ec5
master sky130_fd_sc_hd__dlygate4sd3_1 115 c2d14354a28b8ff6983f9900b2d52df3a053f40b3e38e614951e8681a7436c8c
master sky130_fd_sc_hd__fa_1 594 74ca3688134bc650eb6030cabce0649f23d6bbca69bf7d08c5b7ee07e44fa4f1
master sky130_fd_sc_hd__fa_2 727 9284ce80f16f25e2cfc591097a8802a10a73e15049c1aa954dc3ed5348b6b970
master sky130_fd_sc_hd__fill_1 16238 ffe3bb639b6515862ecd6f3ee56ec4ac40feec7fbc98a4faf4da5d6553d95952
master sky130_fd_sc_hd__fill_2 14026 bcb18c250441bb727b7ef954669385696c2be930d69f606f045ed66859f503a9
master sky130_fd_sc_hd__fill_4 11836 5e6e4cef8e3f04577fe1f13813248cd13c3555220d9c67241e2be8554dece86e
master sky130_fd_sc_hd__fill_8 21780 0275820066898603d4ba281b2b436aa128966c14cec83c5f998d1841a9e0492c
master sky130_fd_sc_hd__inv_1 3628 76100f72ccdfa0b54542b6b97497bff862d6a9a7d7ebed487ed51c9a91136242
master sky130_fd_sc_hd__inv_12 28 66356b3a8ed2863f2bc645c9b45eb42d3704f96d489aa2d30b7e92696aa707ce
master sky130_fd_sc_hd__inv_16 2 fea2d5b6d0b325afba93d1b6ff90161a22cb8b0b56b21a7e6cc4b2896a787fd5
master sky130_fd_sc_hd__inv_2 2311 b61b4b7b130e86697dd5117e0efa58636e4dcb9e07597773984069d547024705
master sky130_fd_sc_hd__inv_4 1063 12af316db7882d66f09e7229beabe18173b16ce26fcb1e92cfd725a324ae804c
master sky130_fd_sc_hd__inv_6 588 d1db96aa20bb11b7ebac8e459d2b83836e7cd1a46b31c04fe2148b6af1656fc1
master sky130_fd_sc_hd__inv_8 316 4ae89f37ee28548bc715a4aa1a8d501c0824343e7deb1ad265a7e9a808c1a237
master sky130_fd_sc_hd__maj3_1 371 a7a4cf2ebcd27d0c3fcd97c9d4e6bc7f766c4063a173780618b5e7f5e403c9a4
master sky130_fd_sc_hd__maj3_2 17 50820d1e911c54a13ac0ad50eacde063c970a47bb20913dbf45ccdffd89603ca
master sky130_fd_sc_hd__maj3_4 10 26d8268a7d61afb8fb36b15043bdbb9b0153c9f19f18b43dc0f581f0ce7616b3
master sky130_fd_sc_hd__mux2_1 4 4e0957393e4e2374639cdb2aa797ab1d47be4c96e401c65ba2c06abb96eeeb85
master sky130_fd_sc_hd__mux2_4 1 23337b5eab39457784a7d2bc79d90eb881a43358dbdecb62c87abb09adb6eb15
master sky130_fd_sc_hd__nand2_1 1453 5c38e53b3495595b6aad33029cb799545442215630dd558541e10c3160ac92d9
master sky130_fd_sc_hd__nand2_2 78 8f451b5de66b44de98d8f81120dae7c3a9c1d25cdb65e77857397b38d2c688c2
master sky130_fd_sc_hd__nand2_4 3 310629d11dfce335441110ecfa50739f934d0f0b403009579d11baab53fb8a5e
master sky130_fd_sc_hd__nand2_8 1 e8c788c2242630f4aa9a43acc50fad54105a5b6156c3a0ce09f921398fccd4e9
master sky130_fd_sc_hd__nand2b_1 272 f0cd80d6ebb4b1d5361d70461306ae9f140230d5d53b0efcb448630dc74d1b62
master sky130_fd_sc_hd__nand2b_2 16 4cbf66c9bf623ab8681a894322354bf3f253956b149781da9bfe2f61741af31c
master sky130_fd_sc_hd__nand2b_4 5 e6e9d5d51f565211102e93dccf73ffe53f0c269a045c37d73d62d9f220061675
master sky130_fd_sc_hd__nand3_1 229 8c5c7abe2bb5d01a6b057634d6890469e8c78ef44ff923cd3341f960094dff58
master sky130_fd_sc_hd__nand3_2 12 94020d12047b6b2d350e2c14f6ef5a19375fb9f8644dddb893adeda35507dfd1
master sky130_fd_sc_hd__nand3_4 2 3aabe73a36606478935b4da9de8a85dbf5a4b3f78b022645f6cbcbcdd2386c57
master sky130_fd_sc_hd__nand3b_1 9 78ce41462817d95d0036ddfbbf9d8fa032307f226ab45937b7eedf9541e997f0
master sky130_fd_sc_hd__nand4_1 68 35aa6671e32b3e659c75c6cc4111c8a19c875cce07e4d82d223ca5cb15c9118e
master sky130_fd_sc_hd__nand4_2 4 502ba69df25a11aba4ec321fdcb8f0adb16395281d750108effec595a29f3f67
master sky130_fd_sc_hd__nand4b_1 10 13296ffb5896e308e10c164b9d42d14fd8cf67210144d62ea3c042c0d65cf216
master sky130_fd_sc_hd__nor2_1 747 5d9a6b078b696a7bccd34ac886dd8ac39db5e6367427ebfd982e28976a1c1185
master sky130_fd_sc_hd__nor2_2 80 2063d8f51bdccdfa9a6b4d8d23c0c37d44b3722c0098e5b71d8f061d3fe3b262
master sky130_fd_sc_hd__nor2_4 2 f9dad332fc0c14f3a11a86de61bfd68b0b0ab60b0a69402d1e520229bda3dd9f
master sky130_fd_sc_hd__nor2_8 1 b52ee4484928742c020d79e4a26030e394455645b7e5bf5aaf1df5deee9b0fd5
master sky130_fd_sc_hd__nor2b_1 552 c6c7b2a173752c7122241e8d620b5fdcf741555b3a5b896145d14000ae5351ed
master sky130_fd_sc_hd__nor2b_2 33 17b91173de978198d46024a5287b0fb4567a579bf626d1b2c4f36277c19bfd46
master sky130_fd_sc_hd__nor2b_4 2 7ccbbc85a9f960407f8d2816e6c0e233db386bc2e0d84816f2aeef24d13bd406
master sky130_fd_sc_hd__nor3_1 178 40952940a65c5dbf494e08f75bd5e97fadd7871580403199bd47b9d30de94697
master sky130_fd_sc_hd__nor3_2 6 afee0fc6e19d8f80e5aabfa14b96053c5e32f48c257421d4265b0b10ea42450d
master sky130_fd_sc_hd__nor3b_1 4 05a305af32629b886be1a30236c75e9f5bd3d49219425b0ea120933ce42fea67
master sky130_fd_sc_hd__nor3b_2 1 7572ae22f4ef500be974a65b2eec9b8bce4236c9c470faf43def2f7f2b079c94
master sky130_fd_sc_hd__nor4_1 27 05be4f7ab91ffc4e5c11e4d52ffc8b23b81ff1e069727fc2ebce15e5c7ba0a9a
master sky130_fd_sc_hd__nor4_2 14 642e1c87c67f35c694dca71041b753e2af3891774b23f880807766a65bc7f746
master sky130_fd_sc_hd__nor4b_1 4 908077edb21b97d921ea8347f9668e4bb43fe549eaf90ae84b541a4e732d31bc
master sky130_fd_sc_hd__nor4b_2 14 6ada1a1f652218c7f2ecdf96781a377af3b9e9ed2423a394b980dd0a1f50a1d8
master sky130_fd_sc_hd__o2111ai_1 15 d86a5e137e5c595ac9e79708b96d7fba234879158ee056a07eed0a0324e73d70
master sky130_fd_sc_hd__o2111ai_2 3 c2ded9cee833e58085ebe7b66fd1bff3e194658aeea6900f1d937b5254728df0
master sky130_fd_sc_hd__o211a_1 5 a820334c4745264c85e808bf0688a3a3d0b9b4f06c72ca01451c38a444c39b8d
master sky130_fd_sc_hd__o211ai_1 40 c920490e79fbcc06ab47639eb46b33e57e9eca5b90f8c1ed40f159ad97845c54
master sky130_fd_sc_hd__o211ai_2 1 1b40e0c7a1afd1b476b719ceb50e1a48f8d8ed9315c0eb6d87865b8b61ed8d6d
master sky130_fd_sc_hd__o21a_1 64 1d44fc60e91368d283ec279a9a0d239496f94912091448614ba8a4e99728846b
master sky130_fd_sc_hd__o21a_2 3 e34831ddaec46d31dd6bd18332b5372c965b13b55f0dbbcc4efd7a6ad63e8291
master sky130_fd_sc_hd__o21ai_0 773 765392391733dc5ab7bc9e1fecb8a536a03f8f4617c7db7699efb6d8ee5a8941
master sky130_fd_sc_hd__o21ai_1 562 5dc69ab981dea776cb3e47e26d58b705846bc3770968fad069e9fc2c4369265e
master sky130_fd_sc_hd__o21ai_2 72 676656d223f50fac7fc1d75f347c4d67f420399e2eddb4ff2dcea378dcb0f91f
master sky130_fd_sc_hd__o21ai_4 1 7e7d158d8e3c7d45de85c5cfdffd514a6156f2b19a969bb80722d78f71a43f66
master sky130_fd_sc_hd__o21bai_1 12 00fc1815d791d7097b7c9fd5978ee97fe934620a8b70ace59a60f0aeca99c146
master sky130_fd_sc_hd__o221a_1 6 134b0b52156eddebfdbe1d6f0b0f6a3e995cc37e46cf7129bf8abd3176828524
master sky130_fd_sc_hd__o221a_2 4 a484bfe7ffe278460904e9a48d65077acb2267d98083d5e6cfbf616aadf5df7c
master sky130_fd_sc_hd__o221ai_1 1262 f59ef6e2cbc164ff2063ce37f0368a3d31b17a1c3e1565d8ea57db9fb7947266
master sky130_fd_sc_hd__o221ai_2 38 041bd22e41a9d26b53361646f75b761ea14f88b8d9f660ed762d6e7d4ec40249
master sky130_fd_sc_hd__o22a_1 81 42266b7b92e6a9e3e079e808f6a1d766f1bef492d647800e527dc8bf9467eb0e
master sky130_fd_sc_hd__o22a_2 1 68b33b07c6ca14866d30c6d4382b637e8a7acefdb166bfdec8de620d236e3874
master sky130_fd_sc_hd__o22ai_1 852 dfaff9faa69654e0cd6867bb1a7e1c0a98e2143f5428a1ae7b7f51ad30a082e2
master sky130_fd_sc_hd__o22ai_2 39 63a1fb75f20ae1ed487f0eebbb96b516229053437de41ba36a628203516871f3
master sky130_fd_sc_hd__o2bb2a_1 12 c425c1698e0873ab0b864edd8490d071060d7aa48f07fda079a3649a01f7dd1b
master sky130_fd_sc_hd__o2bb2a_2 1 29deeb38fea230902ee155a620c28697c32feef0c71206ab47815254b81c3a35
master sky130_fd_sc_hd__o2bb2a_4 1 dd22738e5cc9d5391ef2c0bbf4223f5d4242b0ace97e1a23fde9b86826b67ae5
master sky130_fd_sc_hd__o2bb2ai_1 126 eeaf18fd315923b54d374b5e9839b543d79377e9cdd69f80e785117be44dc35a
master sky130_fd_sc_hd__o2bb2ai_2 2 0dab4c1ff428ba797358338f48708404d725019f33af74ae9ecc872d33f5079e
master sky130_fd_sc_hd__o311ai_1 1 f25a48bebb6f79be3e3596374f7e5dbbe99d7865e48142259aea0b0f483e71f1
master sky130_fd_sc_hd__o31a_1 2 aa74ccd47b0dc0525a15789a6a1a4d1f8c5d3cf140415964327cbccd1c3f95dc
master sky130_fd_sc_hd__o31ai_1 3 2ec83821c73bea4239e043679a124b8f7c74ddab485dcbd1f16dec41082053fb
master sky130_fd_sc_hd__o31ai_2 1 9a59feb40a08ead48731282d1c1d664c751130105f45c2edaedf6416bc2b50c2
master sky130_fd_sc_hd__o32a_1 2 9d9bc31a47360347a2e2e297b2a386e7e6713cad9d81a29965fd7c53766ca509
master sky130_fd_sc_hd__o32ai_1 5 f3f2e56be09870eca82d9d62e36e533572d68be124114f16a1c93a21281dcf8d
master sky130_fd_sc_hd__or2_0 36 b325c378bccaea90f1854a0bcd6eb3e4d691015fbcde725d6c3c2e98a77b2047
master sky130_fd_sc_hd__or2_1 25 d4eca6f73668dfebee033d570e0ea02d7a026437cfec603956c1a20de2293b81
master sky130_fd_sc_hd__or2_2 25 7382b2d668f53d4bdfca674f8b4cdd3afe441c8c7a128e5414a2836dede60beb
master sky130_fd_sc_hd__or2_4 15 d656b3165cb698aabec9f09a96b5d63abea3915d3cd61808855dd23d54a15f12
master sky130_fd_sc_hd__or2b_1 10 9b0ae9c8b0a215710333e02ec41361f55133c62df05d3caec945e889591e4d83
master sky130_fd_sc_hd__or2b_2 2 a2d46f63246113fca7c3085ed46263f6c9a8e32054c6cbe7be2b6d4292b2366d
master sky130_fd_sc_hd__or2b_4 1 b50e23cba0d3e2baec46c1719c309f33cd13c773c43f51538f48b2dd3e5d50b8
master sky130_fd_sc_hd__or3_1 68 3a83a56bf632b128b755353eacb7266cb1ea35aba248734b206e85c26b980359
master sky130_fd_sc_hd__or3_2 35 f22dc34d51c48f55a8991f9cc2c5ac716dba478730a4bc28aabb71b796586de7
master sky130_fd_sc_hd__or3_4 8 a92fafba5ed30147ce087314eb989ece618227a655a75c6753a3093efab3d5e3
master sky130_fd_sc_hd__or3b_1 12 ff0366e4520ee56aad771ae035b07b7ce2fd5329668bacf319e86f5a2adc14a2
master sky130_fd_sc_hd__or3b_2 13 a3dfa154156fb83c7dd0cbe732bc0498f3b543465b0251bc7ab0eb9b76a6d8ba
master sky130_fd_sc_hd__or3b_4 5 d544dab8d243eb310f81429ac103cfc6d5d28aa800cf17b0060f749a293a911b
master sky130_fd_sc_hd__or4_1 24 7f719ee008abc41976f99ef639a7696c6bba24da7b1ca91fdc895b235b53d305
master sky130_fd_sc_hd__or4_2 2 2310c632c2759fe617240fed134af9be4a89b9b3e994a68464be041a16294213
master sky130_fd_sc_hd__or4_4 7 cd5808bc67e2117465977e6a8438591597e191c6182be661ca6078de3051d034
master sky130_fd_sc_hd__or4b_1 9 2011968bf9e8c5d95696d370e45f756f1ccf30474bca715dee04d72d693ce99d
master sky130_fd_sc_hd__or4b_2 1 dff2f4817719478e693f0d185b056641b79b8eaf4d496d65b462ae5e17f28973
master sky130_fd_sc_hd__or4b_4 1 2dfa2a3b9fb3cd1b5d4d9c54a60f4e73d4d14f101430c7f249e56b76b96df07f
master sky130_fd_sc_hd__sdfrtp_1 1604 bd4984bc6d13dd39be94fe1a4b1b3877bfb5b3dc332118abbf1d2c0f71fa7dd5
master sky130_fd_sc_hd__sdfrtp_2 124 1cc4950ddee38de87df794b58a1364ec5dcc4a097090b0246382a8c58579613a
master sky130_fd_sc_hd__sdfrtp_4 12 c02637aef45a5211aab749381b8e34a8b97573d090ea9643194bf250b24ea107
master sky130_fd_sc_hd__sdfstp_1 127 57f5a07774fcf972712d9568ce35b5a48944e520a95d2d145a999f86d69a6ae1
master sky130_fd_sc_hd__sdfstp_2 17 3dac28a17eef1bcdc314a5ced5dba4fa2347e32d46ab56dcd45d24b24286230e
master sky130_fd_sc_hd__sdfstp_4 4 1731e1f809ea3c10218246804c8a063ab357312d1789c105be76a6140f642185
master sky130_fd_sc_hd__sdfxtp_1 5324 6b0bd32ea021ce7daeaebb6c6984c175c1084767492fd0ff4354da170d956f05
master sky130_fd_sc_hd__sdfxtp_2 404 c6f74a286e003eaf13cb0774f7d2a7f116aff75ca028a556498b25b5a85fb7f6
master sky130_fd_sc_hd__sdfxtp_4 27 a9c3f3b932d3c8d2416d9d66444fc4b07cdba8733c8c1a736924e3b4f007d869
master sky130_fd_sc_hd__sdlclkp_1 8 0b51bc0c9409fd6534d5712090052eb33c33fb6a03a7ca676addb65a12ffdb81
master sky130_fd_sc_hd__sdlclkp_2 739 ecba68ee1d659adca8c6f032f836c185d2c7c03a855a0fcea730f1d9155c559b
master sky130_fd_sc_hd__tapvpwrvgnd_1 11669 66d22c4e859e5f014df59a7254817117b411607d0022c2ab013316060625f221
master sky130_fd_sc_hd__xnor2_1 103 b1f3fc720562cc35a3fc66ff1736c30a48516bab8f3f88283c1e07f3d6695737
master sky130_fd_sc_hd__xnor2_2 2 2b9fdd67b360edb63363ccacc391a7fa949115e0ecea4459a50f58c0c689fff9
master sky130_fd_sc_hd__xnor3_4 1 682bd4d268151f2924f32a5ef1dc9c698888c9786263a7faa91ebae8bf332dcc
master sky130_fd_sc_hd__xor2_1 261 8a09009870de81dfbec0a934f01bf79a1eab22cbddbaeba698814215c0686417
master sky130_fd_sc_hd__xor2_2 6 35d4fc73c19277e0216125bc951e065c85660248cb734bca4a1b40e95c391d1a
master sky130_sram_1kbyte_1rw1r_32x256_8 6 85d13c31c4f76d31850e956ebbebf24ef00b89fa1a246fb77f9b8461ceec8644
master sky130_sram_2kbyte_1rw1r_32x512_8 2 9c792421d4a8158393ca795e8b1f379c37d12aff136dd5e9b72acebb6686b505
layer 4/5 13184 abd4bdad498630e0d291739fe865964e75335ee192c1eafac0977a922b57816e
layer 14/0 21 5a218ac3585b91cc32fcf4d88f17814d0b866c5fdbda5e1501223f2d7802cf5e
layer 15/0 2 a56dd6245026611ddbc13ca38a5fbdf443ea3f3032cc17e3349edf25e01b8521
layer 22/21 2371264 184bf078d05841786a5f7779ed259e3734addf45760c17a5494bd3d9c8f95665
layer 22/22 682240 678396628079571cf4b9ef6713657b740a16e3e2ae97e4e877e85bd46bf1011a
layer 33/42 8232640 de0aada680084b3adf9cee2d18ceffb80b3759a6e28972b7210c494607e3693c
layer 33/43 10125440 539ac9832ee923df77be5c899bc968fb4309dc82e918c10522a3f3d4b4a06c0e
layer 64/5 232223 6cda9ccfa1891a2cf5e63155a31bb6aa0f93d8b926f0cf9980c7b313b2aef385
layer 64/16 239331 872924ffedd02417935f0687a640c800c1290a45b2ca097bfdde10e47d4ad57d
layer 64/18 8 f9642fcf4c05c2d3099d11741952585a293585c288fec654c6371cbd65a2b545
layer 64/20 356051 80aa3e14c49ae52506b6ac4971263639111a399d90272400919fc919867ae4ef
layer 64/59 232223 e4582bbb79e5f8fdd34f68810df3aba9f1b5bbd4228ae1cae65e8e724c021924
layer 65/5 288 acf0a80ce8a9fbb385bbfde25c692dfeec129c004f417014a9500f59001ff8fc
layer 65/20 1614010 6140d6524e01d991f8edc629b6940c611cc246c995de686b39bd487beb23c31a
layer 65/44 582842 54d46bf679e77fc232f4a33350b730cb3ed72f3894a04b85d2dea6e7941d56fb
layer 66/5 19648 1155c373bbf3cb48d1a5559171a1602c4963e276eee516d0e13d43579e686be3
layer 66/15 710 c21525b5247590655d6f6d49d2e904a4de340b0db39505f01493c4ceb7469bda
layer 66/20 3280333 943e438f5aa63c61003a89d074f87c6544b2bce3edbc4d25b5d206ecfacde5b1
layer 66/44 8166711 81db2309fbc09298081ef6f79b4e690fbabba2dafecd09e6ca10d94d0cd1173d
layer 66/83 3059712 d277d2c788cdf7d98cee483668a36c3a728975180fcd2b1e2c97c1bb8f3ab156
layer 67/5 562459 d02b1af5ac71ede9b00134366d523379e9ccf85a150f993092b438b21ffbeec5
layer 67/16 723405 bf5cf9d9eb38fb9d6959a88f641280e2b8abd4088bd428ad5a39700100635c72
layer 67/20 6701079 1b7ef8129d4f4cd5f689ec2649100b6278c3573f5776cfdf6ac7b814fb0a9cd6
layer 67/48 14927 3cec0d848d6aae951b142db72aa98a9ea1a118fca404d07834c283b983135456
layer 78/44 289806 d7daecd83922d78c9abfba3a085e67c7054e48a410614bf234d415768c89482f
layer 81/2 174720 b2c7240cb48bd70520c40795349705d0a6db219bcf2842b54bd4214bff58f527
layer 81/4 391425 04bfe8e019783eb0c2d1c6fd6fc5d7aab7f684748e7cad0f04506c84006150e3
layer 81/23 150 f80e5ffed1d2f8d8c28623fa0d8b3d9c6b92a408ca3ddef974e459a4da2ced72
layer 83/44 4384630 0b6a6d4492f1a8de6a2d1a18b394b411fc79905d839ff9253ece12af8d146a9b
layer 93/44 1062840 ac953e9c10b6f58aec5c36cbe180d38048666002520e0afb28420db54c5be9ec
layer 94/20 720552 832b80b420b817b81177a849413f7d2ecfade87e08e85080f2999cc9381c615f
layer 95/20 969324 bf8af641cc5aee43296d226ca4d056ba7e1f4b6c450c4246c5e743b716f2a236
layer 122/16 235851 472a7914e87c3ba3f38e1b70cd485cec01e9b7132bdd151b54d73a8599d06e19
layer 235/0 1023360 143fb03b7a3a73c732c78bb591f4e932acdb901851d21cded1cb0666a2c17eee
layer 235/4 575914 5956eb252eaf66f13304ceea7268a63f08f04837ec060752526f3de709e03a66
layer 236/0 43364 6e5be5f974a5f21e6af73392bf4c1c260b66e7eb1f3a90b258e3e20ab046f543
