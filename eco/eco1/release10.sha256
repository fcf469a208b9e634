# Release 1.0's layout as make finish builds it from a clean checkout of commit 7bb8edf,
# written on that build by scripts/release_checksums.sh.
e3b1dec9f8ccd10b7297dc55ac113e26420cfa52108e9a67f830fe9dbd8d5bf2  route.def
3c894692505e0812b7259e05f725fa8208b22bcfbba92d1d96d31ad068d090f8  final/xpdr_chip.def
0136a5e81f4e71b687337504a6b942d8f5be297b1cc9a6643502b12e743067f7  final/xpdr_chip.gds, header dates zeroed
