# BAND DENSITY
# A partial blockage over each link band caps the cell density there, because the bands
# carry the highest power and the sample bus.
foreach band $::band_caps {
  create_blockage -region $band -max_density $::band_max_density
}
