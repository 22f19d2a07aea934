# release_1_0.sha256 : views of release 1.0's partitions and top (P22),
# written by scripts/eco/release_files.py --write from the closure build.
# GDS files are hashed with their time stamps set to zero.
739c099e53852049161b2149c1533e548fdf08e364c958ecc3cdc97f417cba0a  tue_bank/results/6_final.odb
f4fe0869252ed220d10e85478a83bbaba063e2a87e9411e95ca7300b551b91f5  tue_bank/results/6_final.def
1965f0bc7799b6003162a5af78d798a49bd889e4fa9e7e684e1dd895e7488298  tue_bank/results/6_final.v
e526636e26812e47abcb7dc2a8dc3c4647c58ad7fe0852c51a31ce16a97bf426  tue_bank/results/6_final.spef
737df2ed5054cfa5ef8c4570ca3977caee63d38e680ed0246903ad3ad16c5ca9  tue_bank/results/6_final.gds
f1555d95a27614956e219eb9cb34ef42ae2ee19b5e5d9bff9e587e1c0039d048  tue_bank/abstract/tue_bank.lef
8b49e64a6159455fde854b54d11073a78a3b91b1705039b7fe4aa3c405a103cb  tue_bank/abstract/tue_bank_slow.lib
5df1f10abe577b4df14103e40034cda19d3edccfed13f2166b1641d3c8dba325  tue_bank/abstract/tue_bank_typical.lib
988c5a09b1b808c9d353c59bc9e7bf6961ff6bc77fd4ffec77298751bd35aa8c  tue_bank/abstract/tue_bank_fast.lib
ddd962dc21ce843fe5edd27c6d1bc19afcaca48528343eeaf246353e04f79c25  tue_norm/results/6_final.odb
1e7be5510d6e364d39ddc3769849b0259c00a22b91d1515974b4b03abea4c8a2  tue_norm/results/6_final.def
28ad67833b87549594defeff074cb8e605bfbe950e9deaaae8131aa6b65dbf49  tue_norm/results/6_final.v
b102c3c63661b2209c13f8a09386db011d5ebaa36fda17eb86fd141c8497305d  tue_norm/results/6_final.spef
74f1839c70abe42769e08e308dd5be1754a8be53704831cf0dfe010a2556dec4  tue_norm/results/6_final.gds
297b5f1d026476226f87f53f1aaccdae7eaf86c1fdae09120bb3b0370c0b628b  tue_norm/abstract/tue_norm.lef
50080887498b7fca2f47a6f11f0291e161c60da94dcf1a9939c5b2a639981bc5  tue_norm/abstract/tue_norm_slow.lib
2cf82755d867cb3f972626eb3007d5a932f1535f8d623ef0918851882667eb41  tue_norm/abstract/tue_norm_typical.lib
5281aa2773ddefe97de6a49c69be1641223be39c0691db4c6cf78dac14b54af4  tue_norm/abstract/tue_norm_fast.lib
d650a3cdacbb7c199f11b29f160f6fa69144b7cf5f78339ce2a7d96d0a5ade39  tue_top/results/6_final.odb
cf1591682902281ce3512e8926273bea93b60515bbcba82efb3adb7088eb2267  tue_top/results/6_final.def
7198d2e5417b2f87804ee4fc3cafbae04447836c87a60c1122ae39a678b722bf  tue_top/results/6_final.v
a19cc79529ce321c75c9d97bbc894abb3ec94a6bde741e3efdf220f1301c2510  tue_top/results/6_final.gds
