# Release 1.1's layout as make eco1-finish builds it from a clean checkout of commit
# a32820b (sign-off run G), written on that build by scripts/release_checksums.sh.
029d704401ad0548f0629219f1c354076570958fbd1e2d56f987d96e8eed50b1  final/xpdr_chip.def
435a1cfca2847e08ab54fb3d1304ca04337c4b0a916bbbcbc0e301c1a04301da  final/xpdr_chip.gds, header dates zeroed
