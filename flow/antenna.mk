# Antenna check of the top's GDS with a stricter copy of the kit's deck

ifndef TOP_ECO2_RESULTS
  $(error flow/antenna.mk needs TOP_ECO2_RESULTS and LANE_ECO_RESULTS: include it after the flows)
endif

ANTENNA := $(BUILD)/antenna
ANTENNA_RUN ?= $(ANTENNA)/strict
ANTENNA_GDS ?= $(TOP_ECO2_RESULTS)/6_final.gds
ANTENNA_TOPCELL ?= ephraim_trig
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict

# The kit's deck takes a net as protected once any diffusion joins it, even
# through a higher metal, so a driver joined only from above hides the charge
# on the metals below. The copy counts a layer's area only while no diode is
# joined at that layer, and holds every net to the limit without a diode.
$(ANTENNA)/strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc | $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "antenna: FAIL, the kit's deck no longer takes the edit"; exit 1; }
	mv $@.new $@

# A new report only when the GDS's content or the top cell changes
$(ANTENNA_RUN)/gds.sha: FORCE
	@mkdir -p $(dir $@)
	@test -s $(ANTENNA_GDS) || { echo "antenna: FAIL, no GDS at $(ANTENNA_GDS)"; exit 1; }
	@{ echo $(ANTENNA_TOPCELL); cat $(ANTENNA_GDS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# About half an hour on one thread for the top. The deck takes a relative
# report path from the GDS's folder.
$(ANTENNA_RUN)/strict.lyrdb: $(ANTENNA_RUN)/gds.sha $(ANTENNA)/strict.drc
	rm -f $@ $(ANTENNA_RUN)/klayout.log
	nice klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOPCELL) \
	  -rd report=$(abspath $@.new) -rd threads=1 -rd log=$(abspath $(ANTENNA_RUN)/deck.log) \
	  > $(ANTENNA_RUN)/klayout.log 2>&1 \
	  || { tail -20 $(ANTENNA_RUN)/klayout.log; exit 1; }
	mv $@.new $@

# Limits of this check. A metal ratio up to 220 against the rule's 200 may
# stand on this kit. Vias get no such margin.
ANTENNA_METAL_LIMIT ?= 220
ANTENNA_VIA_LIMIT ?= 20
ANTENNA_WORST ?= 10

# The databases that made the GDS, for the cells and nets at the reported gates
ANTENNA_TOP_ODB ?= $(TOP_ECO2_RESULTS)/6_final.odb
ANTENNA_LANE_ODB ?= $(LANE_ECO_RESULTS)/6_final.odb

$(ANTENNA):
	mkdir -p $@

# Both scripts live below and are written out at run time
$(ANTENNA)/summary.py: flow/antenna.mk | $(ANTENNA)
	$(file >$@,$(value ANTENNA_SUMMARY_PY))

$(ANTENNA)/lookup.tcl: flow/antenna.mk | $(ANTENNA)
	$(file >$@,$(value ANTENNA_LOOKUP_TCL))

ANTENNA_SUMMARY = $(PYTHON) $(ANTENNA)/summary.py --report $(ANTENNA_RUN)/strict.lyrdb \
  --log $(ANTENNA_RUN)/klayout.log --gds $(ANTENNA_GDS) \
  --topcell $(ANTENNA_TOPCELL) --metal-limit $(ANTENNA_METAL_LIMIT) --via-limit $(ANTENNA_VIA_LIMIT) \
  --worst $(ANTENNA_WORST)

# Fails on a ratio over the limits, on a rule without a ratio, on a report
# that is missing, unparsed or lacks any of the deck's rules, and on a log
# that shows no gates
antenna-strict: $(ANTENNA_RUN)/strict.lyrdb $(ANTENNA)/summary.py $(ANTENNA)/lookup.tcl
	rm -f $(ANTENNA_RUN)/points.txt $(ANTENNA_RUN)/nets.txt $(ANTENNA_RUN)/summary.txt
	$(ANTENNA_SUMMARY) --points $(ANTENNA_RUN)/points.txt

	ANTENNA_TOP_ODB=$(ANTENNA_TOP_ODB) ANTENNA_LANE_ODB=$(ANTENNA_LANE_ODB) \
	  ANTENNA_POINTS=$(ANTENNA_RUN)/points.txt ANTENNA_NETS=$(ANTENNA_RUN)/nets.txt \
	  openroad -no_init -no_splash -exit -threads 1 $(ANTENNA)/lookup.tcl > $(ANTENNA_RUN)/lookup.log 2>&1 \
	  && grep -q '^antenna: looked up' $(ANTENNA_RUN)/lookup.log || { tail -20 $(ANTENNA_RUN)/lookup.log; exit 1; }

	$(ANTENNA_SUMMARY) --nets $(ANTENNA_RUN)/nets.txt > $(ANTENNA_RUN)/summary.txt; \
	  status=$$?; cat $(ANTENNA_RUN)/summary.txt; exit $$status

define ANTENNA_SUMMARY_PY
# Counts by rule, worst ratios and their nets from the strict antenna report
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio",
                "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

# Cumulative ratio that each rule judges, and whether it is a metal or via rule
RATIO = {}
for layer, value in zip(METALS, METAL_RATIOS):
    RATIO[f"Ant.b_{layer}"] = RATIO[f"Ant.e_{layer}"] = (value, "metal")
for layer, value in zip(VIAS, VIA_RATIOS):
    RATIO[f"Ant.d_{layer}"] = RATIO[f"Ant.f_{layer}"] = (value, "via")
RULES = ["Ant.a", "Ant.c"] + [f"Ant.{r}_{m}" for m in METALS for r in "be"] \
    + [f"Ant.{r}_{v}" for v in VIAS for r in "df"] + ["Ant.g", "Ant.h", "Ant.i"]

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


class Unreadable(Exception):
    pass


def read_report(path, topcell):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise Unreadable(f"{path} is not a report database")
    if root.findtext("top-cell") != topcell:
        raise Unreadable(f"{path} is of top cell {root.findtext('top-cell')}, not {topcell}")
    seen = {c.findtext("name") for c in root.iter("category")}
    missing = [rule for rule in RULES if rule not in seen]
    if missing:
        raise Unreadable(f"{path} lacks rules {', '.join(missing)}")

    items = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in RULES:
            raise Unreadable(f"{path} has an item of unknown rule '{rule}'")
        values = [v.text or "" for v in item.iter("value")]
        shapes = [v for v in values if v.startswith("polygon: ")]
        if len(shapes) != 1:
            raise Unreadable(f"{path} has an item of {rule} without one polygon")
        points = [(float(x), float(y)) for x, y in POINT.findall(shapes[0])]
        if not points:
            raise Unreadable(f"{path} has an unparsed polygon: {shapes[0]}")
        ratios = {}
        for text in values:
            match = VALUE.match(text)
            if match:
                ratios[match[1]] = float(match[2])
        ratio = kind = None
        if rule in RATIO:
            name, kind = RATIO[rule]
            if name not in ratios:
                raise Unreadable(f"{path} has an item of {rule} without {name}")
            ratio = ratios[name]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        items.append({
            "rule": rule, "kind": kind, "ratio": ratio, "ratios": ratios, "cell": item.findtext("cell"),
            "shape": shapes[0], "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2,
        })
    return items


# A GDS without gates or first metal passes the deck unseen, and a deck
# that stopped early leaves rules out
def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for layer in ["activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw"]:
        match = re.search(rf"{layer} has (\d+) polygons", text)
        if not match:
            raise Unreadable(f"{path} gives no count of {layer}")
        if int(match[1]) == 0:
            raise Unreadable(f"the GDS has no {layer} shapes")
    if "Executing rule Ant.i" not in text:
        raise Unreadable(f"{path} shows the deck stopping before its last rule")


def over(item, limits):
    return item["ratio"] is None or item["ratio"] > limits[item["kind"]]


# One entry a transistor gate, judged by its worst rule. A rule without a
# ratio always fails, since the check can't weigh it.
def gates_of(items, limits):
    gates = {}
    for item in items:
        gate = gates.setdefault((item["cell"], item["shape"]), {
            "cell": item["cell"], "x": item["x"], "y": item["y"], "ratio": None, "rule": None,
            "over": False, "ratios": {}, "items": []})
        gate["items"].append(item)
        gate["ratios"].update(item["ratios"])
        gate["over"] |= over(item, limits)
        if item["ratio"] is None:
            gate["rule"] = gate["rule"] or item["rule"]
        elif gate["ratio"] is None or item["ratio"] > gate["ratio"]:
            gate["ratio"] = item["ratio"]
            gate["rule"] = item["rule"]
    return sorted(gates.values(), key=lambda g: (not g["over"], -(g["ratio"] or 0), g["cell"], g["x"], g["y"]))


def read_nets(path):
    nets = {}
    with open(path) as lines:
        for line in lines:
            fields = dict(field.split("=", 1) for field in line.rstrip("\n").split("\t"))
            nets[int(fields["id"])] = fields
    return nets


# Gates on one net share the net's ratios. Without a net from the databases,
# the ratios themselves stand for the net.
def nets_of(gates, lookup):
    nets = {}
    for index, gate in enumerate(gates, 1):
        fields = lookup.get(index)
        if fields and "net" in fields:
            key = (fields["where"], fields["net"])
        else:
            key = (gate["cell"], tuple(sorted(gate["ratios"].items())))
        net = nets.setdefault(key, {"gates": [], "fields": fields})
        net["gates"].append(gate)
    for net in nets.values():
        worst = net["gates"][0]
        net.update(ratio=worst["ratio"], rule=worst["rule"], over=any(g["over"] for g in net["gates"]))
    return sorted(nets.values(), key=lambda n: (not n["over"], -(n["ratio"] or 0)))


def layers(gate):
    parts = [f"{name.replace('_ratio', '')} {gate['ratios'][name]:.0f}" for name in LAYER_RATIOS
             if gate["ratios"].get(name, 0) >= 0.5]
    return ", ".join(parts) or "-"


def net_text(fields):
    if fields is None:
        return "not looked up"
    if fields.get("found") == "0":
        return "no cell with a signal input found here"
    if fields.get("macro") == "1":
        return f"{fields['where']} inside macro {fields['inst']} ({fields['master']}), pin not resolved," \
               f" nearest input pin {fields['pin']} {fields['pin_distance_um']} um from the gate"
    text = f"{fields['where']} {fields['inst']} ({fields['master']}) pin {fields['pin']}"
    if float(fields["pin_distance_um"]) > 1:
        text += f" ({fields['pin_distance_um']} um from the gate)"
    text += f", net {fields['net']} spanning {fields['span_um']} um, driven by {fields['driver'] or 'nothing'}"
    if "lane_port" in fields:
        text += f"; lane port {fields['lane_port']}"
    if "top_net" in fields:
        text += f", top net {fields['top_net']} spanning {fields['top_span_um']} um from {fields['top_driver']}"
    if fields.get("macro_pins"):
        text += f"; pins of lanes and macros: {fields['macro_pins']}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--metal-limit", type=float, required=True)
    parser.add_argument("--via-limit", type=float, required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--points", help="write every reported gate's location here and stop")
    parser.add_argument("--nets", help="cells and nets at the reported gates")
    args = parser.parse_args()

    try:
        read_log(args.log)
        items = read_report(args.report, args.topcell)
    except Unreadable as error:
        print(f"antenna: FAIL, {error}")
        return 2
    limits = {"metal": args.metal_limit, "via": args.via_limit}
    gates = gates_of(items, limits)

    if args.points:
        with open(args.points, "w") as out:
            for index, gate in enumerate(gates, 1):
                out.write(f"{index} {gate['cell']} {gate['x']:.3f} {gate['y']:.3f}\n")
        return 0

    lookup = read_nets(args.nets) if args.nets else {}
    nets = nets_of(gates, lookup)
    net_of = {id(g): index for index, net in enumerate(nets) for g in net["gates"]}

    print(f"Strict antenna check of {args.gds}, top cell {args.topcell}")
    print(f"Report {args.report}")
    print(f"Limits of this check: metal ratio {args.metal_limit:g}, via ratio {args.via_limit:g}")
    print("Gates are transistor gates. A cell's coordinates are in its own frame.")
    print()
    print(f"{'Rule':<16} {'Gates':>6} {'Nets':>5} {'Worst':>7} {'Nets over':>10}")
    for rule in RULES:
        found = [g for g in gates for i in g["items"] if i["rule"] == rule]
        ratios = [i["ratio"] for g in found for i in g["items"] if i["rule"] == rule and i["ratio"] is not None]
        rule_nets = {net_of[id(g)] for g in found}
        nets_over = {net_of[id(g)] for g in found for i in g["items"] if i["rule"] == rule and over(i, limits)}
        worst = f"{max(ratios):.1f}" if ratios else "-"
        print(f"{rule:<16} {len(found):>6} {len(rule_nets):>5} {worst:>7} {len(nets_over):>10}")
    print()

    nets_over = [n for n in nets if n["over"]]
    ratios = [g["ratio"] for g in gates if g["ratio"] is not None]
    print(f"Reported: {len(gates)} gates on {len(nets)} nets")
    print(f"Nets over the limits of this check: {len(nets_over)}")
    print(f"Worst ratio: {max(ratios):.1f}" if ratios else "Worst ratio: none reported")
    shown = nets[:args.worst]
    if shown:
        print()
        print(f"Worst {len(shown)} nets (ratio, rule, per-layer ratios, cell and gate centre in um, net):")
    for index, net in enumerate(shown, 1):
        gate = net["gates"][0]
        ratio = f"{net['ratio']:.1f}" if net["ratio"] is not None else "no ratio"
        print(f"{index:>3}. {ratio} {net['rule']} [{layers(gate)}] {gate['cell']} ({gate['x']:.2f}, {gate['y']:.2f}),"
              f" {len(net['gates'])} gates")
        print(f"     {net_text(net['fields'])}")
    print()
    if nets_over:
        print(f"antenna: FAIL, nets over the limits of this check: {len(nets_over)}")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
endef

define ANTENNA_LOOKUP_TCL
# Cell, input pin and net at each gate that the strict antenna check reports

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Only cells with a signal input can hold a reported gate
proc has_inputs {master} {
  global has_inputs
  set name [$master getName]
  if {![info exists has_inputs($name)]} {
    set has_inputs($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        set has_inputs($name) 1
        break
      }
    }
  }
  return $has_inputs($name)
}

# Bins of 20 um for the cell search
set bin 20000

proc index_block {block} {
  global bin
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![has_inputs [$inst getMaster]]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  return $bins
}

proc distance {box x y} {
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  return [expr {hypot($dx, $dy)}]
}

# The connected input pin nearest to the point, and its distance
proc nearest_input {inst x y} {
  set best {}
  set best_distance 1e12
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set d [distance [$iterm getBBox] $x $y]
    if {$d < $best_distance} {
      set best $iterm
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Abutting cells share an edge, so the nearest input decides
proc find_input {bins x y} {
  global bin
  set best {}
  set best_distance 1e12
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  if {![dict exists $bins $key]} { return {} }
  foreach inst [dict get $bins $key] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    lassign [nearest_input $inst $x $y] iterm d
    if {$iterm ne {} && $d < $best_distance} {
      set best $iterm
      set best_distance $d
    }
  }
  return $best
}

# Half the perimeter of the box around the net's pins
proc span_um {net} {
  set box [$net getTermBBox]
  return [format %.0f [expr {([$box dx] + [$box dy]) / 1000.0}]]
}

# Drivers, and the pins of lanes and macros on the net
proc ends {net} {
  set drivers {}
  set macros {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} { lappend drivers $name }
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} { lappend macros $name }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers port:[$bterm getName] }
  }
  return [list [join [lsort $drivers] ,] [join [lsort $macros] ,]]
}

# A gate inside a macro joins one of its pins through the macro's own wiring,
# which the database doesn't hold, so only the nearest input pin is named
proc describe {iterm x y} {
  set inst [$iterm getInst]
  set fields [list inst=[$inst getName] master=[[$inst getMaster] getName] \
    pin=[[$iterm getMTerm] getName] pin_distance_um=[format %.1f [expr {[distance [$iterm getBBox] $x $y] / 1000.0}]]]
  if {[[$inst getMaster] isBlock]} {
    return [lappend fields macro=1]
  }
  set net [$iterm getNet]
  lassign [ends $net] drivers macros
  return [lappend fields net=[$net getName] span_um=[span_um $net] driver=$drivers macro_pins=$macros]
}

# Point in a lane's own frame. The lanes are placed R0 or MY.
proc lane_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
    MX { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
  }
  error "[$inst getName] is placed [$inst getOrient]"
}

# Inside a lane: the lane's net, and the top net on its port. Without an
# instance the point is in the lane's own frame.
proc describe_lane {lane_bins lane_inst x y} {
  lassign [list $x $y] lx ly
  if {$lane_inst ne {}} {
    lassign [lane_point $lane_inst $x $y] lx ly
  }
  set iterm [find_input $lane_bins $lx $ly]
  if {$iterm eq {}} { return [list found=0] }
  set fields [describe $iterm $lx $ly]
  set bterms [[$iterm getNet] getBTerms]
  if {$lane_inst ne {} && [llength $bterms] > 0 && ![[[$iterm getInst] getMaster] isBlock]} {
    set port [[lindex $bterms 0] getName]
    set top_net [[$lane_inst findITerm $port] getNet]
    lappend fields lane_port=$port
    if {$top_net ne "NULL"} {
      lassign [ends $top_net] drivers macros
      lappend fields top_net=[$top_net getName] top_span_um=[span_um $top_net] top_driver=$drivers
    }
  }
  return $fields
}

set top [read_block $::env(ANTENNA_TOP_ODB)]
set lane [read_block $::env(ANTENNA_LANE_ODB)]
set top_bins [index_block $top]
set lane_bins [index_block $lane]

set points [open $::env(ANTENNA_POINTS)]
set count 0
set out [open $::env(ANTENNA_NETS) w]
while {[gets $points line] >= 0} {
  lassign $line id cell x_um y_um
  set x [expr {round($x_um * 1000)}]
  set y [expr {round($y_um * 1000)}]
  if {$cell eq [$top getName]} {
    set iterm [find_input $top_bins $x $y]
    if {$iterm eq {}} {
      set fields [list found=0]
    } elseif {[[[$iterm getInst] getMaster] getName] eq [$lane getName]} {
      set fields [concat where=[[$iterm getInst] getName] [describe_lane $lane_bins [$iterm getInst] $x $y]]
    } else {
      set fields [concat where=top [describe $iterm $x $y]]
    }
  } elseif {$cell eq [$lane getName]} {
    set fields [concat where=$cell [describe_lane $lane_bins {} $x $y]]
  } else {
    set fields [list where=$cell found=0]
  }
  puts $out [join [concat id=$id $fields] "\t"]
  incr count
}
close $out
puts "antenna: looked up $count gates"
endef
