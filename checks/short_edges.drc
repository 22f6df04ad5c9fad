# Spacing at short edges on M1 to M3, M8 and M9, after the kit's design rule manual
# Run as: klayout -b -r checks/short_edges.drc -rd input=GDS -rd report=LYRDB [-rd threads=N]

source($input)
report("spacing at short edges", $report)
deep
threads(($threads || "4").to_i)

# M1 to M3 share one table: the gap between two facing edges depends on both edges' lengths.
# The flow's deck drops every gap that touches an edge of another class, so a tip facing a
# side (S.2) and a tip of under 24 nm facing one of 24 to 36 nm (S.5) are not measured there.
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0)
  edges = metal.edges
  sides = edges.with_length(36.nm + 1.dbu, nil)
  tips = edges.with_length(nil, 36.nm + 1.dbu)
  mid_tips = edges.with_length(24.nm, 36.nm + 1.dbu)
  short_tips = edges.with_length(nil, 24.nm)

  sides.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: side to side, both edges over 36 nm: 18 nm")
  tips.separation(sides, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: tip to side, one edge up to 36 nm and the other over: 25 nm")
  mid_tips.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: tip to tip, both edges 24 to 36 nm: 27 nm")
  short_tips.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: tip to tip, both edges under 24 nm: 31 nm")
  short_tips.separation(mid_tips, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: tip to tip, one edge 24 to 36 nm and the other under 24 nm: 31 nm")
end

# M8 and M9: an edge under 80 nm facing one of 80 nm or more
[["M8", 80], ["M9", 90]].each do |name, number|
  metal = input(number, 0)
  edges = metal.edges
  short_edges = edges.with_length(nil, 80.nm)
  long_edges = edges.with_length(80.nm, nil)
  short_edges.separation(long_edges, 43.nm, projection).output("#{name}.S.2", "#{name}.S.2: one edge under 80 nm and the other 80 nm or more: 43 nm")
end
