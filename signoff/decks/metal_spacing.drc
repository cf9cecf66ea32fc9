# Metal spacing over the whole die

source($input, $top_cell)
report("Metal spacing", $report)
deep
threads(($threads || 4).to_i)
verbose(true)

# Take drawn metal and pin shapes (datatype 251) together
# A partition's pin joins the top's wire to the partition's own wire, which
# may start inside the pin, so a pin is metal like any other shape.
def metal(number)
  input(number, 0) + input(number, 251)
end

# Measure M1 to M3 gaps at every pair of facing edges
# The kit's tiers for these layers start at 18 nm, whatever the edges' lengths,
# so any gap under 18 nm breaks a rule. Short edges (wire ends, jogs) are
# measured here as well as long ones.
[[1, 19], [2, 20], [3, 30]].each do |level, number|
  metal(number).space(18.nm, projection).output("M#{level}.S.1", "M#{level}.S.1 : Min. spacing between two M#{level} edges : 18nm")
end

# Measure the side and end gaps of M4 to M7
# M4 and M6 run horizontally, M5 and M7 vertically. A side gap lies between
# edges along the track; an end gap lies between the ends of two wires on
# one track.
[[4, 40, 24, true], [5, 50, 24, false], [6, 60, 32, true], [7, 70, 32, false]].each do |level, number, side, horizontal|
  layer = metal(number)
  along = horizontal ? 0 : 90
  across = horizontal ? 90 : 0
  layer.space(side.nm, projection).with_angle(along, both).output("M#{level}.S.1", "M#{level}.S.1 : Min. spacing between M#{level} wires on adjacent tracks : #{side}nm")
  layer.space(40.nm, projection).with_angle(across, both).output("M#{level}.S.2", "M#{level}.S.2 : Min. end-to-end spacing between M#{level} wires : 40nm")
end
