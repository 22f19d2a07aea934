# release_1_3.sha256 : views of release 1.3's 1,125 MHz grade (P36),
# written by scripts/eco/release_files.py --write from the build of P36:
# the three base levels with their spare cells and ECO 2's top. GDS files
# are hashed with their time stamps set to zero.
f9665daecb0012947c493c4f8fdef85a4a398ff999f0f6fbdc1a5324b763d712  tue_bank_1125/results/6_final.odb
964b5802c6b6157d0e74d595cbc0e80f1b433f00819c9441490297caf9fa9cb6  tue_bank_1125/results/6_final.def
49f0fc955c7cee040e6d30777935be3ef55981d10067e00851ab7d5d24e3417f  tue_bank_1125/results/6_final.v
3251a90a0af756e24541d8db38c617a45371b18dde93c97ee04023218823418d  tue_bank_1125/results/6_final.spef
b1c0d7e90e179f61e26fea2c89d60c054860e1dcb9f09e1637167ffd1b7bb94d  tue_bank_1125/results/6_final.gds
f1555d95a27614956e219eb9cb34ef42ae2ee19b5e5d9bff9e587e1c0039d048  tue_bank_1125/abstract/tue_bank.lef
a45006577f49af7e66d8e41131619cd75e8d32d4bf9cb51783302fae8ab0521a  tue_bank_1125/abstract/tue_bank_slow.lib
ca5e7ef546e84fa18dc17f6e6946edf1c4c4768f4136c86cb7e5b177984170aa  tue_bank_1125/abstract/tue_bank_typical.lib
8082bde642c4a504fca8a811474e5942996ca37641eb8bd9e1b6ed873de282e5  tue_bank_1125/abstract/tue_bank_fast.lib
8bff628452351b8413ec9d1318451a41d4570bc3f74407a37be31d219b943b0e  tue_bank_1125/spares/clusters.txt
bb732bac746a61de9a6990bba991cfa7fff0895a37cab813243499c269e0005a  tue_bank_1125/spares/cells_added.txt
a9eff0e9c1a327f19a4d97095fe3da5b1b7a91bc50a5730f124aa5af7dfca066  tue_norm_1125/results/6_final.odb
7dcb585395d28608321034efe55ec2ccbac4677468a9d2479c6645c2cb62557b  tue_norm_1125/results/6_final.def
eda598fe4cb68edfb1f1827811a242f7117f718b653426cbf4d6dd19384e0b1f  tue_norm_1125/results/6_final.v
7366ce71fc5ef956de5fa858d1fbe8755b56a73731d073e1ba79696a9bcaecfb  tue_norm_1125/results/6_final.spef
ae29759f0ef8a8305f77e9499d72198c6c7628e6fb3c0aa39005197cf72742ea  tue_norm_1125/results/6_final.gds
297b5f1d026476226f87f53f1aaccdae7eaf86c1fdae09120bb3b0370c0b628b  tue_norm_1125/abstract/tue_norm.lef
dbe75e18990aecd70b2ff38446a50d292368742e430d729a4ee99d9e017f9713  tue_norm_1125/abstract/tue_norm_slow.lib
16381565d98b674171327bb9236ffaec8a90d8af27a09b9979c03ec21b732299  tue_norm_1125/abstract/tue_norm_typical.lib
cd703683e7bc2cbf7875ef9fb91b910977f8c139c3404646de92ea68d820f614  tue_norm_1125/abstract/tue_norm_fast.lib
ad90d9f7e52e9092f2d985fffb5fa1c54e2de5e704f5bdf268b75a54bbbe6142  tue_norm_1125/spares/clusters.txt
bb732bac746a61de9a6990bba991cfa7fff0895a37cab813243499c269e0005a  tue_norm_1125/spares/cells_added.txt
f32cf910b45ef52ec038372a0cbf2711172ff3c45a5bf20344d4c5c6aa494c3e  tue_top_1125/results/6_final.odb
553da024c887034d02d07dc6a8c0b648a6d9bd8e63716b24114da4f5c0b0da3b  tue_top_1125/results/6_final.def
440400be381bd4823a5731778dedcb3587e8e98cd2bdfa42e4a84635337a5a5a  tue_top_1125/results/6_final.v
3a30801bc3591bde102ba75d51c89eae933e6bfbdd37ca975312d33b25681159  tue_top_1125/results/6_final.spef
5488a3a6d67b24b2cbe61fd393bf093a9a139df0bcf10db1d3835e770560d101  tue_top_1125/results/6_final.gds
9bcbe56199ce6ea1803879598cc17520b65329246579b74a8569290880f8e93e  tue_top_1125/spares/clusters.txt
bb732bac746a61de9a6990bba991cfa7fff0895a37cab813243499c269e0005a  tue_top_1125/spares/cells_added.txt
27b9060957c5e110e9d15da1ccbf817e10649d05fb9e42f79d41004e7e45b5da  tue_top_1125/scan/chains_eco.txt
56a24affb71c1bcf67aaeffc0f1ac32868f94e43e3bc3191f78351ee370107ff  tue_top_1125_eco2/synth/synth.v
bd39df27da928d468d3be891dd89bfef42636d1d2b3b25a268521fe90419d543  tue_top_1125_eco2/results/6_final.odb
165a3fa84834ddc25da7cb30d9a123642910a64df2361d1edb4c40958283c957  tue_top_1125_eco2/results/6_final.def
18cd60f28c32d1c5c538ea37db9276ac3c3a84c9fafcbc6900f0c41057831d4e  tue_top_1125_eco2/results/6_final.v
50ebb75d13a93713fe2f57d76e88b09b1045a38b8bf5dafe0fb9b9e4668d5156  tue_top_1125_eco2/results/6_final.spef
d7fa4b66ae8a4a6c06e9e072b81e9dfb968007220e1ca5f19c166778a27e7e17  tue_top_1125_eco2/results/6_final.gds
eac0a51f9e64237d85e321b6df4e26ee75fe0bdd48e1a4141615d52b34b0a81f  tue_top_1125_eco2/eco/spares_used.txt
27b9060957c5e110e9d15da1ccbf817e10649d05fb9e42f79d41004e7e45b5da  tue_top_1125_eco2/scan/chains_eco.txt
