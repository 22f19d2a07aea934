# release_1_1.sha256 : views of release 1.1's top, ECO 1 (P28),
# written by scripts/eco/release_files.py --write from the build of P29,
# whose views equal P28's. GDS files are hashed with their time stamps set
# to zero.
bc6d43a3056b2678bbdcae7c0ea4c5b9f002b7a9e3384ad77cd505900e97553b  tue_top_eco1/synth/synth.v
deb57abec9b0a491b46423f52a4160ecedfc0e3a2d3def6878718feda75ea0de  tue_top_eco1/results/6_final.odb
1f2c51541d5ffc51bf56abc6a595669b484318b149ac6a2a757882cb0c159656  tue_top_eco1/results/6_final.def
214e5abfc1745e792d5e5aa60cb69f629f3496565e45cc2803b22bf776dccb25  tue_top_eco1/results/6_final.v
58b9b4195b2618c8c02485e79eccb57e57b755355d05e88c1221f2b645950343  tue_top_eco1/results/6_final.spef
57d3f7a3f76229687140418d8d8a95ebdf04094ee8dfa7182ecdba9c8c016368  tue_top_eco1/results/6_final.gds
b76d3069c4606d9c757033760bd4607f0f0f4d98d3f8fd4ffe52514379cd4b2a  tue_top_eco1/scan/chains_eco.txt
