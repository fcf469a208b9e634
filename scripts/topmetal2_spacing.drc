# TopMetal2 spacing beside wide lines, the kit's rule TM2.bR: where a TopMetal2 line is
# wider than 5.0 um, no other TopMetal2 shape may come within 5.0 um of it over a parallel
# run of more than 50.0 um. The kit's deck, which the sign-off runs with its recommended
# rules, gives no marker of it on two 10 um lines 3.0 um apart, so this script checks it
# in a one-layer space check. Drawn metal and fill are checked together, as the mask
# holds both.
#
# The sign-off runs it as one of the project's own decks (its configurations' decks.own),
# and make topmetal2-spacing runs it alone:
#   klayout -b -r topmetal2_spacing.drc -rd input=CHIP.gds -rd topcell=NAME
#     -rd report=OUT.lyrdb -rd threads=N
# It writes each marker to the report and prints the count and each marker's centre. It
# fails on a layout with no TopMetal2 line wider than 5.0 um, as no layout of the chip is
# without one; the markers themselves fail the sign-off's item and the make target.

SPACE = 5.0
WIDE = 5.0
RUN = 50.0

source($input, $topcell)
report("TopMetal2 spacing beside wide lines (TM2.bR)", $report)
deep
threads(($threads || "1").to_i)

metal = input(134, 0) + input(134, 22)
metal = metal.merged
# the parts of each shape wider than WIDE
wide = metal.sized(-WIDE / 2).sized(WIDE / 2)
wide_count = wide.count
# every space under SPACE over a run of more than RUN, then those beside a wide part
close = metal.space(SPACE.um, projection_limits((RUN + 0.001).um, nil))
markers = close.polygons.interacting(wide)
markers.output("TM2.bR", "Min. space beside a line wider than #{WIDE} um, over a run of more than #{RUN} um, is #{SPACE} um")

count = markers.count
puts "topmetal2 spacing: #{wide_count} wide parts, #{count} markers"
markers.each do |polygon|
  centre = polygon.bbox.center
  puts format("TM2.bR marker at (%.2f, %.2f)", centre.x, centre.y)
end
if wide_count == 0
  raise "topmetal2 spacing: no TopMetal2 line wider than #{WIDE} um in #{$input}"
end
