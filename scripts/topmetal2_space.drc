# TM2.bR alone, derived as in the kit's main deck (rule_decks/beol/5_25_topmetal2.drc)
require 'json'

if $topcell
  source($input, $topcell)
else
  source($input)
end
report('TM2.bR', $report)

# flat, so that every marker is in the top cell's coordinates
flat
threads(($threads || 1).to_i)

rules = JSON.parse(File.read($rules)).fetch('drc_rules')
tm2_br_value = rules.fetch('TM2_bR').to_f
tm2_br_width = rules.fetch('TM2_bR_w').to_f / 2
tm2_br_length = rules.fetch('TM2_bR_cr').to_f

# the kit reads each layer merged in flat mode
topmetal2_drw = polygons(134, 0).merged
ind_drw = polygons(27, 0).merged

# lines wider than TM2_bR_w, without inductors, against all of TopMetal2
tm2_br_l1 = topmetal2_drw.not(ind_drw)
tm2_br_l2 = tm2_br_l1.sized(-1 * tm2_br_width.um).sized(tm2_br_width.um)
tm2_br_projection = projection_limits(tm2_br_length.um + 0.001.um, nil)

# The kit's call is shielded. A wide line is then in both inputs, and its edge
# in TopMetal2 shields it from a wide neighbour, so two 10 um lines 4 um apart
# pass the kit's deck. The rule is judged transparent instead. Shielding cannot
# matter otherwise, because no TopMetal2 line fits between edges less than
# 5 um apart when TM2.a and TM2.b are met. The kit's shielded result is
# written beside it.
tm2_br_l = topmetal2_drw.sep(tm2_br_l2, tm2_br_value.um, tm2_br_projection, transparent)
tm2_br_l.output('TM2.bR',
                "5.25. TM2.bR: Min. space of TopMetal2 lines if at least one line is wider than " \
                "#{2 * tm2_br_width} um and the parallel run is more than #{tm2_br_length} um: #{tm2_br_value} um")
tm2_br_kit = topmetal2_drw.sep(tm2_br_l2, tm2_br_value.um, tm2_br_projection)
tm2_br_kit.output('TM2.bR_shielded', "TM2.bR shielded, as the kit's deck runs it")
puts "TM2.bR markers: #{tm2_br_l.count}, shielded #{tm2_br_kit.count}"
