# layer/datatype, shapes, SHA-256 of the sorted shapes (gds_digest.py)
# release 1.2's top GDS, rebuilt by make -j3 signoff from an empty build folder at commit b3d701f, whose build inputs are those of the release commit 3c99e41
1/0             1372 58d5012940437be5a6899233aa6fef6ed6b142fe22176210b210d737bc8365f3
10/0          256750 a7f27ee4f7b0c1c2eab377ebed2b5488bdc51ac4b7f7c638f8945563adf96b87
10/2            1813 461016af6cc7ea549d69def259f58cf9e0e3bf7115f5058ed2856a27a206e4ea
10/25           1773 c6816cd3a09a253f30b7f505d5504faab02f6fcc3e5830cd529794bfdf0fd3be
10/29              8 d88bc5d1ed3f104f575bcad72859d211050a37fe8312b0b751d5128b5878a225
125/0             49 0e8ba7546da9dc5a1bec779508c784af676750ecbd4ad7ea7d353aec66abd9e7
126/0            908 5a3aa0df946a1ad58a0b195413f30e0ca3c68fe041beb1dbf94a5146689f2c1a
126/2             68 a63c7c16b15bebf1d2fc02583eb05f3938cdc6465d676ee4bb1ef2b2e2330ca1
126/25             2 6459bbe798eb92f1aad2de8fb7092c8b24ac26c0330fa60f5b3455444ddb9599
133/0            402 87c03d8d00b26c7d049d6b72024053fcc6d4734785e6bb114b1ac4d7e1f310ca
134/0            133 376c5415a01fee07ea822c3e56bd7cdcdb29a8d707a000143b52cd05891669bb
14/0             617 e1e2734bc5ae64535678dc53ad4abe4296f1bf350c4f3e5c687d8de6f8f2029e
16/0             189 68f1ca67f542c8beb17c7885c4eabf3c7df458ac2e51285fe400011857ba5c0b
189/4            116 db83627c0ea0ad6ff9737852bb9c4cf68926ebfe6546485e8edf1d33142fd285
19/0             414 5be36e2d10e59dca66e8b337a93c43c76fa46fb88a9767d5b93e010f666343b8
235/4              2 b1391701632059c6d5f93f55fa45113c69225dd11f5491a48e2e7938791e3e3d
25/0              16 a7c168efe7f25a3440541d2b585a2c78aef78222a8b982afd9166f061385391d
29/0             394 5838ced9119198a051537b03213eb566e50f0d5feb15e0bac405142d3fc9dc15
30/0          120611 6b19c0364b7ef7efe8d7f194b98d89f62723f5361363b4de613552dfda16a795
30/2            1677 3d1ae1d814483461675f8c7975e4f983b8f38afc5fffda45310460cb343fea84
30/25           1529 7b12bf37418c84847e533c975dabce669c10382361ff84aea3d200b6b8592a65
30/29              8 a8c1f67459cbaf778e83c83b355ed5abfaf36795d97f724cecee62daa00202fc
31/0             331 c49b311be465fb8d21157edae5acc3c45e0212cbf2b93535a08b3c4f5b735ae0
49/0             361 72df7c3c94535627b6546ccb9c7a890a43cbb5695a88939b90eea9d066809d80
5/0             1141 cd397c8ad06249c3bd608e811d650817eecbcfe561185b83bc7763edb833ebac
50/0           16469 3e9c63d29f13961b501247b5605e3212f77e48cf7807fdf57c2998308e67479a
50/2             424 50a62a1ac2da0eb67cc1d73e1ec929732a9e6c58620afa43546829787b9219e3
50/25            424 90518bc7d311028c1c69dd361e00548d9821d3d792b72a5ff01234b0eb1288ab
6/0             9810 ca94bb627109994420a604d9c4014b216135d27540fb09c55de84cc8d86618a9
63/0              98 26706e19099fe52c52da4bc31dbf7954112e3e8ff30a8a360c2f5d7c3a6f018a
66/0             182 37c4569de3291009af5bdf10351e1292a860a93d7cef1c0dc53a81cdb7631f9f
67/0           16852 a85744ab847ae80d987507eb4c6d54a40a2969c982a6ec659ea63a7d070460e9
8/0             3935 3bb24cfeedc6d84a4e2b8d9f9c36e87c164bb67b305a1dd4a42017ac9e83c4ee
8/2             1980 08a5fd10770c37b3dbb174cc3d328256378edbceb8dabe7a1c431455e2f652a4
8/25             752 f0091ba96b6402d4634e9c50ac99aa304ffbc03b7977759a9b2f1b672fdac485
8/29               4 def13f6c69f596aa53eaa7e33a9ce95c550a59fc7182a431d8e1791f5db0e44b
99/31              4 8ac64d09a5d6d655a64445cd41311a5d9727b35f2281dcfe3b2f6095bbd0e911
cells         640504 7e202af902448453227946f081da6fbbf09764829a08321c6e8760889ca60515
