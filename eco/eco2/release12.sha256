# Release 1.2's layout as make eco2-finish builds it from a clean checkout of commit
# e10c36c (sign-off run H), written on that build by scripts/release_checksums.sh.
6f33ee47e2212138abf89e7d4adbd0bab36187ff764e1a15569b82303801bb05  final/xpdr_chip.def
df1d3691fad426daa4df3fb0dd9cb91cca47d12e83ef49bcd6589478001236f0  final/xpdr_chip.gds, header dates zeroed
