# SHA-256 of release 1.3.1 (layout E2 on L7b, commit 14db5f7), as its release
# run S14 built it, named by the path under the build folder
# final DEF and netlist of E2, made with sha256sum < FILE
6f8f710181d583c1baeb28b4bfd432a8c4e6956130d9db8b2075f271979cda98  eco/final/fmb.def
209fbceece404372e770e8b9c32ac29adf279447c1309db637be22488c49bee3  eco/final/fmb.v
# GDS of L7b and E2 with the dates of the library and its cells set to zero,
# made with python3 scripts/gds_digest.py FILE
87233a94a5b6cd9976a1920c1d067d8aeb086fd62594197fd7f00b7e2c24c847  final/fmb.gds
631ced95c2d4d5e59f5a2cde275a154c45e4cf1c33bd63cdc2402ee95af3ff54  eco/final/fmb.gds
