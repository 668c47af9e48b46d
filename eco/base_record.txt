# Written by scripts/base_layers.py record from the released base revision.
base_commit a616789887dcfe1f8339bc5045b8495a63645186
components 119322 75d903801df1811cbde582d7479c3c4f6ea1003a33623c8ef732c35f42c60ed0
master sky130_fd_sc_hd__a2111oi_2 2 93fd7b07a3df33e3ee9a0ffe8548bcce7c6900af76efe51e269969ebd9bae2b8
master sky130_fd_sc_hd__a2111oi_4 1 465ba538d69aeca3a4c85c4a8de1d5f7f1864323d3879e2544c21c1065e934b3
master sky130_fd_sc_hd__a211o_1 16 0afd716bbde0e54bb6be4e4a3bd1a0bc6312c739d18be1b88a0351c29c6175f0
master sky130_fd_sc_hd__a211o_2 4 ec0eb7193e563286bd8545ade72298320d14f7d87c3bd3da384966788ee562f6
master sky130_fd_sc_hd__a211oi_1 58 bf9add62084737332c085ce61994f1931182347433fdb6f7e8e2377d77a7b10c
master sky130_fd_sc_hd__a211oi_2 13 e8dfc4703b3213a7e0fb444c4995a943842608575d44dbd1d7b61c23a0680c84
master sky130_fd_sc_hd__a21bo_1 2 09fb557090e05c0892975a769866eb739b614fe47ad8972d40905115cec43990
master sky130_fd_sc_hd__a21boi_0 23 38ea4fae57ea970d871917b464742a7d42085c0d1d45909e28a5b2af08a536f1
master sky130_fd_sc_hd__a21boi_1 30 23916db0bc9309438fb563ef30ca1192baf51cee2a8fb288f2517206e879a9c1
master sky130_fd_sc_hd__a21boi_2 2 4e6ae4d7ed450cefe1e862b975a70404c33ef960e408504a37ab949354163e1d
master sky130_fd_sc_hd__a21o_1 79 333da4c1cfcb9b38ced9b673dc5924e2d79ededc56c0cec19bb07f8357d30e22
master sky130_fd_sc_hd__a21o_2 8 381cd675592ed088c99011009cabd3dd14f3c0251b2b22e47f3304909d29d415
master sky130_fd_sc_hd__a21oi_1 719 7cfa157905d872f86dfc48af37e925655c3bdf69327af19247faa93dee0cb873
master sky130_fd_sc_hd__a21oi_2 82 1c84e48a8c2644375050ee5e30cb6783bd73a2eeab4e35f6f5d487b3e0a09d49
master sky130_fd_sc_hd__a21oi_4 1 c5f0cb3ed2253af75ba3addc7ada77bdd0b4d3b46eb65f2ba03b2e1eee26346d
master sky130_fd_sc_hd__a221o_1 146 e6b86105c223854d9c2ef0590437edc814d8715af111c8de1c019a80e3b2517b
master sky130_fd_sc_hd__a221o_2 55 5b28a132cb6a297c062d63f75f680f0be4b751b104e2b7aa35d0ecec119eff47
master sky130_fd_sc_hd__a221oi_1 634 6c691df995893def83fd31ba81479e1f576e330bf3c8054ca8de228ef4aa823c
master sky130_fd_sc_hd__a221oi_2 46 0433bed98e4e4fc22ab7169c84c1f752243ac8986d4ee9545f76c62a270f9e80
master sky130_fd_sc_hd__a222oi_1 94 6d0316c16445a58af9446e71ef69e6d4d9cdb0a70e701ea3db01d1fe98b6c733
master sky130_fd_sc_hd__a22o_1 3511 7c2c966eb378adb6a3f242d21c7f80eb75dc677cec77a59246d643c96161e868
master sky130_fd_sc_hd__a22o_2 120 23ea11f2ecc57d592a8965bb2eb8e758e114bca7cda0dd299e808b13f85ea5fb
master sky130_fd_sc_hd__a22o_4 6 8e40268cc3bbb5900480e9355dc30f0d7621e4e001697d90904f293c546e69d4
master sky130_fd_sc_hd__a22oi_1 833 6efbf3a741de22334c8600d03f4753a8ae5dc286fc62e0b2d908facdc83b6533
master sky130_fd_sc_hd__a22oi_2 36 eb3faed6f75b80208b3625a18c048c397acfc868417f75d5edfd05a29e9fb461
master sky130_fd_sc_hd__a2bb2o_1 64 3951211aa9b4ad02fa76198288bc5aad8a09901fd0d53c48461fd28c87925a96
master sky130_fd_sc_hd__a2bb2o_2 8 b986a0663123f8f5ca99760cb3fa5621af8475f528f3027cfb257464b9950920
master sky130_fd_sc_hd__a2bb2o_4 6 c98d704287250e95b71bcd21bc07aad081dfbda5657bd72d12006222345b1c50
master sky130_fd_sc_hd__a2bb2oi_1 58 8ccf34087bf8d23d1af348ae9bc930dfbf58fb912597c83df9e29d3fb3935871
master sky130_fd_sc_hd__a311o_1 4 268572ff273fde37e84d272e8da3c74fb01f539a29c3ccc87021331e7055d0e7
master sky130_fd_sc_hd__a311oi_1 1 84cc242293d3bd3b84cf71b01057588b03ec617b82f601ee0f54ed6d5c59455b
master sky130_fd_sc_hd__a31o_1 4 6942c7bbf12d5a728a38e7a05291b2e96ee9390ab79c27f3dc43a7df9ac18594
master sky130_fd_sc_hd__a31o_2 3 59df54ca39dcef0a8a6df2e7705456a39c6765ae88e99551a47d44bf338b6b70
master sky130_fd_sc_hd__a31oi_1 28 8cf792804c66898a6d0cba3c1f0d6ae0980f3812c56f6833109d03fa4e05b366
master sky130_fd_sc_hd__a31oi_2 3 f3187d602ed158715796d07e837b0f62796109e21d337ea80caa5b60ee876b26
master sky130_fd_sc_hd__a32o_1 260 facfbf9a081a4f3dc5dcefdaafff03e3f64c730719e2e1d85a050682f6c0acae
master sky130_fd_sc_hd__a32o_2 30 0f88561f16891159568b36ec2726ace642a9c93a67e7defbf6f9fd4c0bb70a85
master sky130_fd_sc_hd__a32oi_1 1 26e0b09179b61cd5ae50c1264ee0af9838b66e3a9512953bc0279a9157b86d53
master sky130_fd_sc_hd__a41o_2 1 9a1750fd18d584d9e495ac2d1784cd13ff67de39919630cd0c4b9d3049789446
master sky130_fd_sc_hd__a41oi_1 2 5c2aca1b107d616f6cc08e6b84b3347e21d0deb0b3ab70cb25cd3e39de12c662
master sky130_fd_sc_hd__and2_1 309 063437e0e739c1625f5f62070286d3c1425fea5968072fb9bc5bffd1fa93af3e
master sky130_fd_sc_hd__and2_2 35 ce09c358593852132c68fa52aba38784859b246e11b646c512354adf5364a2f0
master sky130_fd_sc_hd__and2_4 68 e6a5ad06072d3b2103ab0db2a2f96972a7cbc998f7c7136ddc5b68a35e670e37
master sky130_fd_sc_hd__and2b_1 2 8cf851df44b4db32330597cb5985bc8af5417aa68748c5e5bfc509c96fab8997
master sky130_fd_sc_hd__and2b_4 1 93aff568526633ab8926445e5caa655a8c87a5378f8cf95b05554558746a52b7
master sky130_fd_sc_hd__and3_1 12 63d385ffb371be07de816c0303d74ed94daed316b6da389be29c6d0cc2035f50
master sky130_fd_sc_hd__and3_2 7 0fa04ba3262581c87e13ce209849b31f414b1b10026f7ade430953a59a33320a
master sky130_fd_sc_hd__and3_4 5 b9fb37f883cd7c8eee1cb1a3a5ebea5a63be4a13b6f34ce4567a17c927b19c5d
master sky130_fd_sc_hd__and3b_1 1 d200d2af4c32c4c5b5cc4fcafe77f4870e3fc65d31798d7cea4486aa8b885e90
master sky130_fd_sc_hd__and4_1 11 1db1476653de3d36b6943f6434be2b9af8ff18373844ea8a2f3bca3d1ccef8bd
master sky130_fd_sc_hd__and4_2 3 652a211ebd8585891e0f90d0877c15b34ae8d69f8012befc4b06963a1c9389d4
master sky130_fd_sc_hd__and4b_1 3 3c05175e7f202cdfcb1df7ae8b7f6d0bd18717ca161a36b0e420ebf7adb1d6ff
master sky130_fd_sc_hd__buf_1 2714 50a1b176c37071ab2ba2028b2ce5348268681e82870428ed19353c592bec8b0b
master sky130_fd_sc_hd__buf_12 12 3f70702ba8bc6d2b6ded2cafa58ce8cd601bbfb170ad5763a72888192358f3fd
master sky130_fd_sc_hd__buf_16 3 a6cc6ae5b4e8c89d9b4286c3a6f34b458cdd59cd2ab4e5b4c31cda80a46a5f65
master sky130_fd_sc_hd__buf_2 2575 c99d7df085e6de83014e9a7c6bc55d007fbc5e4195dbf413617420863cc309b5
master sky130_fd_sc_hd__buf_4 1594 3737ff85a8cc82eb2046d4eee46f59aad53baee7ff845e473eca41bf03954035
master sky130_fd_sc_hd__buf_6 383 f345a0288184eae1c3c8213315986870f4e5da4d60fca03428f22d341cf89119
master sky130_fd_sc_hd__buf_8 29 d31e3261b9fe55ebdebf9e61fce845dae2279f82e0d9dc4ee0d8d32a39994ccf
master sky130_fd_sc_hd__bufinv_8 1 effdf1764fed78db5299cfc67328b6b7a48afcc11e9451b430817b643b735bb7
master sky130_fd_sc_hd__clkbuf_1 418 163b4a361a109895f785a8f0296b96c649c70d48e74cf8ed76b4a3618d078928
master sky130_fd_sc_hd__clkbuf_16 225 c9d4142fe7fc1c450b5eabdac256a4bd013b99306c333e4dc0c5928a88063531
master sky130_fd_sc_hd__clkbuf_2 112 209b0b9225da864bd20e6148e5df8b008b417d0a0e61e03287f63f9dac262679
master sky130_fd_sc_hd__clkbuf_4 283 5264d573f3a0a1a9451127e63ae40d79948ca75740c2dab1c32745b2325489a2
master sky130_fd_sc_hd__clkbuf_8 209 794988dcc1458ac23caafb160fd9f8b38d9c771842ec87951e8d7f19d3e91534
master sky130_fd_sc_hd__clkdlybuf4s15_1 15 29dbfb06c1953b798ad96c69563dc418005bd0f2b04c8e2e107d147fa7efee07
master sky130_fd_sc_hd__clkdlybuf4s15_2 50 0591bccf038b6fe4d8e354f3d70bed1f9fb2443131b7fc56e5e44112822c65d9
master sky130_fd_sc_hd__clkdlybuf4s18_1 56 6368c8952cd7372e34815872d91edd1cab0a3ac9b601d6c472e216c1e2d6f71a
master sky130_fd_sc_hd__clkdlybuf4s18_2 87 629f02123aef1da78cbbdd95c5833e870f6674195b5a6842feafac9704bca024
master sky130_fd_sc_hd__clkdlybuf4s25_1 5 81ab85459591f9ce2fcbd868483707be1850fa2acf91f22c775cdb558c3e3045
master sky130_fd_sc_hd__clkdlybuf4s25_2 7 d52a9119c8e8b50b3de69c86ad23527e5991bf8a5941ddac7169dfd2a7beacba
master sky130_fd_sc_hd__clkdlybuf4s50_1 32 d761bea8c8ddef346da46a6064aaecc2f901c9cb127b9d4e56013858ab29dd52
master sky130_fd_sc_hd__clkinv_1 60 ba2d1d6d29222dc9893001b1613ce7ab3ca312c82371f74977d702ff09a72a7e
master sky130_fd_sc_hd__clkinv_2 34 90621b661713da4486c243f82d39778c6c8bac482fe14b8a0cdb52bb2ffc4403
master sky130_fd_sc_hd__clkinv_4 38 bc5d486b031418c54174db4b59ff651234de24bfc62111450592fd0f662531c2
master sky130_fd_sc_hd__clkinv_8 3 e42c4ebcb67bb408fbc428e2705019b03f3afcc015ae653f8f5a575eced81ff7
master sky130_fd_sc_hd__conb_1 337 45e9131df45fabe05c6d6a5ed8aa0fcc7604164de8a6bf3b6fcc382d5b079e60
master sky130_fd_sc_hd__diode_2 160 ecd8cd10cc2bb289b0db076e798196651c837766e6bc3942dbf5ef857741eca3
master sky130_fd_sc_hd__dlygate4sd3_1 114 1d5b5107eef4f741ce4573ce158c9945fb0b9decfff9fde1bfcf09f01502bc91
master sky130_fd_sc_hd__fa_1 560 7778ee6581bd6cb4ac5ccfd93a5842e979bc1f76f111c2c24a2f0888c8f73f74
master sky130_fd_sc_hd__fa_2 755 f98c83e9a5d5afc3774752461397803503e38e641020ec97e8ee3e64282f135f
master sky130_fd_sc_hd__fa_4 1 b2a570856d259bcfab6d49709351cf0e96ae064224c8ce45710ca70d973e4a8d
master sky130_fd_sc_hd__fill_1 16285 b139158dead6a5246132e2da0079e00e81954b354b2cc78631bcf8ef65412332
master sky130_fd_sc_hd__fill_2 14157 8f1b15b586a084320cb592d11df79760657c085fe7e5dd8074bdb026c8287656
master sky130_fd_sc_hd__fill_4 11669 76c39524d96893aefac9bae8b2208337af11ad6e6e1f231e7f86719603c67ceb
master sky130_fd_sc_hd__fill_8 22125 41ec3568baab82b120ba88df0c3a12fea2eb449aed036c4754e4f3fef18302bc
master sky130_fd_sc_hd__inv_1 3878 4f862c5a1902b50792aed80fefa1c111b31427dc1c1dad8859738ee575298209
master sky130_fd_sc_hd__inv_12 24 4101d2a88d57f8dadbd48c4c33ff9d5b59e3800b67ac6dcea8cce198651b7e47
master sky130_fd_sc_hd__inv_2 2541 76754f675380bffa7ae77746f2d96d5073b9a1e0669412204b443ebc8ad4d6dd
master sky130_fd_sc_hd__inv_4 1201 ce17c85b8c617db1effacc0f2d5c1e1b74b9babde14ed3091d2c06044c9f0fa9
master sky130_fd_sc_hd__inv_6 611 5773bc8acd48e014800a556347116a36078bd3ea9e09f8fafafe4c26f729906d
master sky130_fd_sc_hd__inv_8 322 5aa9dd8512870969c7fe031384e77779b57644eaac6fa1a4d7abf80a274110fb
master sky130_fd_sc_hd__maj3_1 132 a3b821087b3cad2cd209c719feeecc7bf18778a4b212ce74d8eaf9c14965dd78
master sky130_fd_sc_hd__maj3_2 4 8830ee7c94f1d9e010dbfb64a459ed024a4036569a1bc3410f901ca31cbc9538
master sky130_fd_sc_hd__maj3_4 8 59f50c684beaa348e747c852b1f1cf1878b3a71045c5bbb17049b68d32832543
master sky130_fd_sc_hd__mux2_1 4 b38cb16381027d1c570e7c2d0f48db8b652b1bece52cb99ef113b59849ef4d71
master sky130_fd_sc_hd__nand2_1 1434 c90554575ca181bfda4e2fd857c82684c57d9f911231ce2c5cdf5dd39172f1d3
master sky130_fd_sc_hd__nand2_2 96 29175a93d469df9360a482d5094fb34a611273ad063609bf839428c7221e27c6
master sky130_fd_sc_hd__nand2_4 6 f69514d75e8c7a65d872817e51ee6c3da94e9feb8ebf4b1a649e662389133340
master sky130_fd_sc_hd__nand2b_1 135 ea88b2421ce580b90ecc37448f12949cf35a2aca92f8d29ebe35351965bba4b6
master sky130_fd_sc_hd__nand2b_2 5 1bc02b5cf954fcb313b418677076b2bdfddbb13c5d291724eadf57c488297d25
master sky130_fd_sc_hd__nand2b_4 3 45574f127521628f6b38289bc63686efdd3cc9fee6644b3f76343caaf4af0bff
master sky130_fd_sc_hd__nand3_1 252 69630cc841f02c254eef146ef0b8d025fe183f8524b136c38e14939e17aca6c1
master sky130_fd_sc_hd__nand3_2 10 223356c8703e274c33f2e20c859c710ec1fd125e25c59d111b7e2e25f599b584
master sky130_fd_sc_hd__nand3b_1 15 01c428287f92143f9db48d891c56a84a868b9e49b8ab91a8a432e89f37a8330c
master sky130_fd_sc_hd__nand3b_2 1 7531485d633746d8ba61a2260485456fc58ba46b32ef32acda6f8b77c050a7cf
master sky130_fd_sc_hd__nand4_1 65 3dfcb5103633248c0d7efd9b9ab1f75f2a9122b8f3da4139f17050ef30d52832
master sky130_fd_sc_hd__nand4_2 2 3ab87a12f3dd3c6638933f11cd590c90609f8253be27a7af122a5c05f81a4d65
master sky130_fd_sc_hd__nand4b_1 10 fa0dd6f67883aa0fe8e21349134d1a86ddff532e682945b708368f9a98a5310a
master sky130_fd_sc_hd__nand4b_2 1 a283d1cbe28d78b3a77ec05785ab7f150d56b6de8e136e1857b282c7bc5c7b72
master sky130_fd_sc_hd__nor2_1 702 bc613295044190f9d24b894dad3d05cd267abd53bebb4a0940b4f6f3e1a9b0c1
master sky130_fd_sc_hd__nor2_2 96 d33ed8a228c385280ae0ed3e58e5ef950360ab1d032199dc80ad3eb380c9d67c
master sky130_fd_sc_hd__nor2_4 1 71163bd85130f8525a848a54365a23eaeef82cb52a5c07dd9ca478b9c80b461d
master sky130_fd_sc_hd__nor2b_1 494 3fd769adcab8827ad39404ced93fbc3e4dc282aad05a24f8ddbe58c4f58273c7
master sky130_fd_sc_hd__nor2b_2 67 49cfe5f61d161895673fb1ae1f7896386f579ca6a406f47d390f1f7ffa4e44cf
master sky130_fd_sc_hd__nor3_1 173 887385bc72589267d640c46302946e0bb7b6b17cb7272e3595769b5264ef0bc9
master sky130_fd_sc_hd__nor3_2 6 9281b17772c4b276195f2d03b053ab63419b86982caac3cc20c4a02d1b192d16
master sky130_fd_sc_hd__nor3b_1 5 4e6ac14c2db505daf4ad47538c01342c1d7e902d4fa5c04a2aa730d789708c2c
master sky130_fd_sc_hd__nor4_1 24 1c3a72503adc1a01670bd0c70d2cc355bb371edce8eb2a3dd0035d88f1f7c28b
master sky130_fd_sc_hd__nor4_2 13 0272b150a9b4921589cff61559e251b4bf2a3a6383666a48c7463624aa375495
master sky130_fd_sc_hd__nor4b_1 4 cb51e01594249bc5c5ab74d2fda0b73f24dfab1e773d64438636469aa94391b7
master sky130_fd_sc_hd__nor4b_2 5 e5147e6b5dbd207e1610203db4e9bf27c506cb5b196ff7d8d049ca58ebed0828
master sky130_fd_sc_hd__nor4bb_1 1 d9074bd7c4b0ca69ac908457c68c4e54dc1770b1c00e2394f7c46d9cb92ebcd3
master sky130_fd_sc_hd__o2111ai_1 26 8f83a29d39d0d29fcbfdbc97394ce93647caf2261d6577b8672da12a031d5824
master sky130_fd_sc_hd__o2111ai_2 1 528dfa983b3c12911664d833566ed6c88b87b340e5e312a85cca30b9a0affb74
master sky130_fd_sc_hd__o211a_1 4 f1486ee1a060735a8e05d2e96f296f6607cbce6c4c8254436a2b57a624a53a46
master sky130_fd_sc_hd__o211ai_1 72 d0c2e7b016a02d983f8050767cfdef3746cce3fd3aa1ac056140585a04c84733
master sky130_fd_sc_hd__o21a_1 57 931ecf4b6d38bfd8ece07ae1a8ae6395ddfd79d90c70d70a79938573080115f3
master sky130_fd_sc_hd__o21a_2 2 500b83683b49180a433df3d21b5504c3576ccc3433b4bf75fa36c37d46ba70f4
master sky130_fd_sc_hd__o21ai_0 612 17a4bd4057d8ead4180d42200c9e51ebddb2490acea5f0c8475a3f66a2be1856
master sky130_fd_sc_hd__o21ai_1 470 ad987ac8a808fb94a69f2630a09f26cc4f06f3cc1a8c73de34b777c701b4fa00
master sky130_fd_sc_hd__o21ai_2 67 e323b1f89dc87591643cc9051fdbec0d5fd6ee344a402962d1fa9cc8c1aab3a5
master sky130_fd_sc_hd__o21ai_4 3 15daee6ba2908687c348b0c66bcb8a9d08fc0497a2ab7583dece09baeb48421e
master sky130_fd_sc_hd__o21bai_1 13 9598848daf3b8c1fba01dd775d640b8ec2efc0c7a7c3c78c3ca9cd16bdb74210
master sky130_fd_sc_hd__o21bai_2 1 838086e23b1a370a75c43403a09c822ea876fe4f79c60e4d39c6a23375712a0f
master sky130_fd_sc_hd__o221a_1 18 34b64fac3ec8ef4da97f491332fe2e8ce1c0f1d88602eeef89fbdaae5cecf55b
master sky130_fd_sc_hd__o221a_2 9 28d97075354c3efbefcf637d74bbae2da7fc5a181c925c7952ea1562613aef49
master sky130_fd_sc_hd__o221a_4 3 6d605cd59d5f7440687131ec07a7c925b8e1fe08731b16b277ba76c277b6c419
master sky130_fd_sc_hd__o221ai_1 1405 7efc84c6bf51a166887e36fb2a253790ce4c24edd39cda77903b1a827818391e
master sky130_fd_sc_hd__o221ai_2 31 9eb2d5a788ed90300c0515b689de50e0115bde5a37d7c48e6d94ee458b6b59f2
master sky130_fd_sc_hd__o221ai_4 1 e305d9926fb859c9f35ff19e6f5548c4b1a6713e722666f94371f408236355e1
master sky130_fd_sc_hd__o22a_1 75 2586bf759d4c5183599954dd1dbba1176c841a59daa000a4c1fe500da4c6f1e6
master sky130_fd_sc_hd__o22ai_1 862 0ea19b2c2b5b8765b85d974124644436ae5543968d15569d8ead36c541c883c5
master sky130_fd_sc_hd__o22ai_2 22 b878376fc4aa66343b42f67c0306ac3b5ced0525f03f356ee1bee018394d8fd9
master sky130_fd_sc_hd__o2bb2a_1 11 cb840f3f39a14639181a92fd9ac5bfc097bfa7d7cb704673ae24bbeff422f582
master sky130_fd_sc_hd__o2bb2a_2 6 948269a440435f45dc377e67a89048717cb5a7c2caa2fc67390c57c72e97bd1e
master sky130_fd_sc_hd__o2bb2ai_1 63 f466ad685da6d0d0b494cfffaeb26eb8e85a1505bd250c3ce317088bb55b56c0
master sky130_fd_sc_hd__o311ai_1 7 3aed3ce0480f89ee5cf9f047c1031d831c45d8a529ee549144b8d27b12cda3db
master sky130_fd_sc_hd__o31a_1 1 c14cadeb077fc805f4f3a53b558a357646155572ba6ca75c4f60db653a63653a
master sky130_fd_sc_hd__o31ai_1 1 a4a2e6f6ede66745cba1ab7c8a4a40f427c23cbcf50af5c5d8178649c414c5a1
master sky130_fd_sc_hd__o31ai_2 1 2e313c06ec351db42d093e7480a762278ee0134ad10a7395db899b2ce74b518d
master sky130_fd_sc_hd__o32ai_1 1 c001923fe21640e67a3340d4296f8d4c4f45829de6df305784e2beeac4337e93
master sky130_fd_sc_hd__o32ai_2 1 76cc32939efd5f48265edae3e74b0a533604bc701063e292d921b1df723d328a
master sky130_fd_sc_hd__o41ai_2 1 d642f2b8943ade8f98c97c5b62f49619ff676915022f7f794a950a1f286f8d5d
master sky130_fd_sc_hd__or2_0 20 285d2cb4cd42c2413afba9ea494d2e483c7039919fc69f0d7b46ca1310e0d0e1
master sky130_fd_sc_hd__or2_1 40 bafd67fd5ac1baa59c55b23deb88b3de2bdab9c3e8158253de53895b958c9ca5
master sky130_fd_sc_hd__or2_2 26 194a220084281068ec2ef653c0dd1ec15848719f654b85f2e36df340c056b02f
master sky130_fd_sc_hd__or2_4 13 0034be75a1ec53eed0f91c7e6846fed8370d4ba040a6022041adc42ad4133d9d
master sky130_fd_sc_hd__or3_1 42 4f8196a89c895cf094b362ee2d1f8ee1ddabadf80283c8b804ba56cd5ad03317
master sky130_fd_sc_hd__or3_2 33 e3c981643fc90749f459a5f5b5fae2d7e3821149c3b45317f8abcfde0d4a276c
master sky130_fd_sc_hd__or3_4 3 0d21bb9bd2b6099d4fa598f95fbc01b58973a4abc3e54d844c3510033c62d4d7
master sky130_fd_sc_hd__or3b_1 4 7b0b0080c0eeef5ec89abbbb5f44ee540b29eb93cbb2e589ce030dc532ba6386
master sky130_fd_sc_hd__or3b_4 1 c86b5f0a77b6f01bbff4b83e319203ee6bc0fb093c31d89d354722925862ee3a
master sky130_fd_sc_hd__or4_1 15 0ea2678927b94a3f74018e4bb741e87aa7f5761e6a8dc87d595abd5371e10e5a
master sky130_fd_sc_hd__or4_4 1 d00a37fb7850dade30236b2c883358fa2c8d42281c288807cd80dfe1eebcffd5
master sky130_fd_sc_hd__or4b_1 4 5f14efe9c1c1a888ce48dd099668d8f3ed19d9fb96eee63261ba6c575b367397
master sky130_fd_sc_hd__sdfrtp_1 1574 cd1a233dcc8af64a0133e733f460bc646fa045d3231b519c2b5f0d85b2f162d5
master sky130_fd_sc_hd__sdfrtp_2 103 adc677fef7d743ebfac728ccb8cef009a94cff25c65035838bcd84fb2457a984
master sky130_fd_sc_hd__sdfrtp_4 15 04fedd96a41c7ab7cefbd2bfbefec7f8eecd6d64ac9fc35e84f8461171ed3323
master sky130_fd_sc_hd__sdfstp_1 133 325ff9ffc6683ae65ddee241fd34f655ca172e4ba62a05b641e6dfc9c90e5fe0
master sky130_fd_sc_hd__sdfstp_2 12 b0abcf8f6d284df72f4ac630098f79b9ff89f55baee86b4a48a04d4ba60be788
master sky130_fd_sc_hd__sdfstp_4 5 b42a179bbbefaa42f0b44192acbdab924014dac694eca2661966d598834efb94
master sky130_fd_sc_hd__sdfxtp_1 5290 88269a894d719b856934c98049b14fe9be951bb00b06f70f558816055f9021eb
master sky130_fd_sc_hd__sdfxtp_2 407 aadef15116ee6b34a3a364de858efea1aff94bd861aef497fd6d9b229bd5f433
master sky130_fd_sc_hd__sdfxtp_4 74 d9c861cba53bf39b798e529a8e1685498791e0d74c1464d2eb154d251bb4dc87
master sky130_fd_sc_hd__sdlclkp_4 690 a4f9291c17175aba5f964f4eeb3d5fbd55655bcfbcb8cdb4cd013ae225627d84
master sky130_fd_sc_hd__tapvpwrvgnd_1 11669 66d22c4e859e5f014df59a7254817117b411607d0022c2ab013316060625f221
master sky130_fd_sc_hd__xnor2_1 112 ca0598e17fa027d9955decfae05a7f876ca830de72afb6bf046773caf5aabf56
master sky130_fd_sc_hd__xnor2_2 3 4dfba63a7662974ce44abc5c2e53aa988a05021fd4141e31c0123aa1b93705e5
master sky130_fd_sc_hd__xor2_1 267 8b81d8aed17c06275f3d4e21e1c184f869ac4c4ee03cb345d4655d6db5ec1a7d
master sky130_fd_sc_hd__xor2_2 1 77266638da18ef421eed0454254a1f422d6bbf157828cb6f51c0bdcbcdaae1a2
master sky130_sram_1kbyte_1rw1r_32x256_8 6 85d13c31c4f76d31850e956ebbebf24ef00b89fa1a246fb77f9b8461ceec8644
master sky130_sram_2kbyte_1rw1r_32x512_8 2 9c792421d4a8158393ca795e8b1f379c37d12aff136dd5e9b72acebb6686b505
layer 4/5 14428 1002356597cdd4e7df9807fe258da4121eac942e26d1c3461e6449edc9fd2a9b
layer 14/0 21 5a218ac3585b91cc32fcf4d88f17814d0b866c5fdbda5e1501223f2d7802cf5e
layer 15/0 2 a56dd6245026611ddbc13ca38a5fbdf443ea3f3032cc17e3349edf25e01b8521
layer 22/21 2371264 184bf078d05841786a5f7779ed259e3734addf45760c17a5494bd3d9c8f95665
layer 22/22 682240 678396628079571cf4b9ef6713657b740a16e3e2ae97e4e877e85bd46bf1011a
layer 33/42 8232640 de0aada680084b3adf9cee2d18ceffb80b3759a6e28972b7210c494607e3693c
layer 33/43 10125440 539ac9832ee923df77be5c899bc968fb4309dc82e918c10522a3f3d4b4a06c0e
layer 64/5 232955 3e0a2c07c295f39da55e5fa551aa9061ffec6331d69b598e6dc105636883e50e
layer 64/16 240217 3acb101650e9d8441d072a32070a4992360d818dc533a55a14135fc28e9704c0
layer 64/18 8 f9642fcf4c05c2d3099d11741952585a293585c288fec654c6371cbd65a2b545
layer 64/20 356452 decbd2e674d44b5ba12c59ab97594bfd7a04a416e7d60ff1dfcf200075de4ddd
layer 64/59 232955 027b6dbc73ca17f128c90e767c8c0548d1511f9a3107d2a7091904d8b5b0e874
layer 65/5 288 acf0a80ce8a9fbb385bbfde25c692dfeec129c004f417014a9500f59001ff8fc
layer 65/20 1614096 09572efa9579200214ceb0353e83290178855baf9fb1c3751911b5c56391b3d3
layer 65/44 582842 54d46bf679e77fc232f4a33350b730cb3ed72f3894a04b85d2dea6e7941d56fb
layer 66/5 19648 1155c373bbf3cb48d1a5559171a1602c4963e276eee516d0e13d43579e686be3
layer 66/15 674 f2b2ad3b28d11ef9c868bdbef5f6dfdb37da7ca8cb90f96ed3ae617d38ff8a46
layer 66/20 3278157 3925b590b513ed0b78160235b7f1af514947b415a694710d1cbefcf8ec204536
layer 66/44 8165261 704eeae2ad9194db10d7a234d375628082e22fa95650249b5923a97c244d9a91
layer 66/83 3059712 d277d2c788cdf7d98cee483668a36c3a728975180fcd2b1e2c97c1bb8f3ab156
layer 67/5 565769 a7ec64c8c5d6ae7a47f10d4950a891a0a766b2400b5038851bc3b022cc351dc4
layer 67/16 727341 cb6a42e10f29dd67b5b1043c9af2494315f93779821cbe564fa201b257c2e118
layer 67/20 6699182 411cfa6963444c593a13606d61057158d84f49dd3f703905790a476d0f03e6a5
layer 67/48 16120 fd3133a2beb55de7213b4882edf93e5c658febf364c66d288d25c32da801f3bd
layer 78/44 290129 c71d20cb21d0010efd661a6094b2fd132f18a69282b0baf119e923059b9df0bc
layer 81/2 174720 b2c7240cb48bd70520c40795349705d0a6db219bcf2842b54bd4214bff58f527
layer 81/4 391826 68e1be4d76ac4e3b703cce90045a1ce933117d5be34d6187a708918e122f7068
layer 81/23 160 c85fc5c41168bdda7e49914e7941c2234770b9dac169325576747ad7aa166d4e
layer 83/44 4384962 fd4cb64b9a20f1f37f8a1de1721c74d11c6b3bbb2f77236ca1d151c1d64681ab
layer 93/44 1063241 1eaf93906dd3daf8dbda0b51d313532ff16f40b8ff1c2bc1d88066cafb9e75ae
layer 94/20 720953 dd3b668f740188c1d8cf7976126943cb40bc3a3b7884ed2521d3f1a1400d8c57
layer 95/20 969160 b80c6a491a6849a9dcc8340c1e6cbc052f35c542008d5a2205404f8d21fd3527
layer 122/16 236833 47d60ade51ce037c694286232cbd60d55d42aab5c02c0231618432fe32e65261
layer 235/0 1023360 143fb03b7a3a73c732c78bb591f4e932acdb901851d21cded1cb0666a2c17eee
layer 235/4 576315 94cab15657341facdd7fccdf103bf9f70aea5b5262a9cc32e38cde181d63bcd8
layer 236/0 43409 4b3206e5cfba75e48d3b0f34bb31bec29924599f868a0dd957df11f2e4dab9ff
