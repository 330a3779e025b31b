# ============================================================================
# strict.drc
# Cumulative antenna ratios with diodes credited per layer
# ============================================================================

require 'json'

# ============================================================================
# Inputs
# ============================================================================

%w[input topcell rules report figures].each do |name|
  eval("$#{name}") || raise("strict.drc: -rd #{name}=... is missing")
end
File.file?($input) || raise("strict.drc: no layout #{$input}")

deep
threads(($threads || 4).to_i)
verbose(true)
source($input, $topcell)
report("Strict antenna ratios of #{$topcell}", $report)

rules = JSON.parse(File.read($rules))['drc_rules'] || {}
limit = {}
%w[Ant_b Ant_d Ant_e Ant_f Ant_g].each do |key|
  rules.key?(key) || raise("strict.drc: no #{key} in #{$rules}")
  limit[key] = rules[key].to_f
end

# ============================================================================
# Layers
# ============================================================================

# Layers are not merged ahead. A merge in deep mode lifts abutting shapes
# (rails, memory arrays) into their parents and slowed the extraction by far,
# while the booleans and the area of a net's shapes are taken merged anyway.
activ     = polygons(1, 0)
gatpoly   = polygons(5, 0)
cont      = polygons(6, 0)
nsd_block = polygons(7, 21)
psd       = polygons(14, 0)

gate       = gatpoly & activ
poly_field = gatpoly - activ
nactiv     = activ - gatpoly - (psd + nsd_block)
pactiv     = (activ - gatpoly) & psd
diode      = nactiv + pactiv

# Layers in the order they are made, by name, GDS layer and kind
STEPS = [
  ['Metal1',    8,   'metal'],
  ['Via1',      19,  'via'],
  ['Metal2',    10,  'metal'],
  ['Via2',      29,  'via'],
  ['Metal3',    30,  'metal'],
  ['Via3',      49,  'via'],
  ['Metal4',    50,  'metal'],
  ['Via4',      66,  'via'],
  ['Metal5',    67,  'metal'],
  ['TopVia1',   125, 'via'],
  ['TopMetal1', 126, 'metal'],
  ['TopVia2',   133, 'via'],
  ['TopMetal2', 134, 'metal']
].freeze

RULES = { 'metal' => %w[Ant_b Ant_e], 'via' => %w[Ant_d Ant_f] }.freeze

# ============================================================================
# Ratios per layer
# ============================================================================

connect(gate, poly_field)
connect(gate, cont)
connect(poly_field, cont)
connect(diode, cont)

# Each step connects one more layer and measures the net parts as they stand
# while that layer is etched. A gate's partial ratio and the diode flag of
# its net part are kept as properties of the gate shape.
gate_count = gate.count
gate_count > 0 || raise('strict.drc: the layout has no gates')

partial = []
below = cont
STEPS.each_with_index do |(name, layer, _kind), index|
  conductor = polygons(layer, 0)
  connect(below, conductor)
  partial << evaluate_nets(gate, { 'c' => conductor, 'd' => diode },
                           "put('p#{index}', area(c) / area); put('d#{index}', area(d) > threshold ? 1 : 0)",
                           { 'threshold' => limit['Ant_g'] })
  partial.last.count == gate_count || raise("strict.drc: #{partial.last.count} of #{gate_count} gates measured at #{name}")
  below = conductor
end

gates = partial.reduce(:+).merged_props
partial.each(&:forget)
gates.count == gate_count || raise("strict.drc: #{gates.count} of #{gate_count} gates kept their ratios")

# Cumulative ratios, metals and vias summed apart
STEPS.each_with_index do |(name, _layer, kind), index|
  earlier = (0...index).select { |step| STEPS[step][2] == kind }.last
  sum = earlier ? "value('s#{earlier}') + value('p#{index}')" : "value('p#{index}')"
  gates = gates.evaluate("put('s#{index}', #{sum})", {}, true)
end

# ============================================================================
# Markers
# ============================================================================

violations = []
STEPS.each_with_index do |(name, _layer, kind), index|
  bare, protected = RULES[kind]
  [[bare, 0], [protected, 1]].each do |rule, flag|
    over = gates.selected_if("value('d#{index}') == #{flag} && value('s#{index}') >= #{limit[rule]}")
    over.output("#{rule.tr('_', '.')}_#{name}",
                "Cumulative #{name} ratio at or above #{limit[rule]} with #{flag == 1 ? 'a' : 'no'} diode joined up to #{name}")
    violations << [name, flag, over]
  end
end

# ============================================================================
# Figures
# ============================================================================

# The worst ratio of each layer and class is found on the hierarchical gate
# shapes, placed in the top cell through the first instance path.
data = gates.data
iterator, _trans = data.begin_shapes_rec
layout = iterator.layout
layer = iterator.layer
dbu = layout.dbu

placement = {}
place = lambda do |cell_index|
  placement[cell_index] ||= begin
    cell = layout.cell(cell_index)
    parent = cell.each_parent_inst.first
    if parent
      place.call(parent.parent_cell_index) * parent.child_inst.cplx_trans
    else
      RBA::ICplxTrans.new
    end
  end
end

top = iterator.top_cell
worst = {}
([top.cell_index] + top.called_cells).each do |cell_index|
  cell = layout.cell(cell_index)
  shapes = cell.shapes(layer)
  next if shapes.is_empty?
  shapes.each do |shape|
    properties = shape.properties
    STEPS.each_index do |index|
      flag = properties["d#{index}"]
      ratio = properties["s#{index}"]
      (flag && ratio) || raise("strict.drc: a gate has no ratio or diode flag at #{STEPS[index][0]}")
      key = [index, flag.to_i]
      next if worst[key] && worst[key][0] >= ratio
      worst[key] = [ratio, cell.cell_index, shape.bbox.center]
    end
  end
end

def location(point, trans, dbu)
  at = trans * point
  format('%.3f %.3f', at.x * dbu, at.y * dbu)
end

File.open($figures, 'w') do |file|
  file.puts("limits Ant_b #{limit['Ant_b']} Ant_d #{limit['Ant_d']} Ant_e #{limit['Ant_e']} " \
            "Ant_f #{limit['Ant_f']} Ant_g #{limit['Ant_g']}")
  file.puts("gates #{gate_count}")
  STEPS.each_with_index do |(name, _layer, kind), index|
    [0, 1].each do |flag|
      rule = RULES[kind][flag]
      entry = worst[[index, flag]]
      if entry
        ratio, cell_index, point = entry
        file.puts(format('worst %s %s %.4f %s at %s', name, rule, ratio, limit[rule],
                         location(point, place.call(cell_index), dbu)))
      else
        file.puts("worst #{name} #{rule} none #{limit[rule]}")
      end
    end
  end

  # Every gate over a limit, flat, with its net part's ratio
  violations.each do |name, flag, over|
    index = STEPS.index { |step| step[0] == name }
    rule = RULES[STEPS[index][2]][flag]
    over.data.each do |polygon|
      ratio = polygon.properties["s#{index}"]
      center = polygon.bbox.center
      file.puts(format('over %s %s %.4f %s at %.3f %.3f', name, rule, ratio, limit[rule],
                       center.x * dbu, center.y * dbu))
    end
  end
  file.puts('end')
end
