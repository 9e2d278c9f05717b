# Pin map of derivative C0 against A0's, and the cases that show the comparison failing

BUILD ?= build
C0_PIN_MAP = python3 scripts/compare_pin_map.py --reference views/a0/lpc.lef

.PHONY: own-c0-pins c0-pins-case c0-pins-pass

# C0's abstract against A0's pin map. C0_CLUTTER_SPAN is the y span (lower and upper, in um) of the
# clutter store as placed on C0's outline, so that no east pin is left in front of it.
C0_OWN_BUILD ?= $(OWN_BUILD)/c0
C0_PINS_LEF ?= $(BUILD)/views/c0/lpc.lef
C0_CLUTTER_SPAN ?=

own-c0-pins:
	@test $(words $(C0_CLUTTER_SPAN)) -eq 2 || \
	  { echo "own-c0-pins: C0_CLUTTER_SPAN must give the clutter store's lower and upper y on C0's outline"; exit 1; }
	mkdir -p $(C0_OWN_BUILD)
	$(C0_PIN_MAP) --lef $(C0_PINS_LEF) --blocked-y0 $(word 1,$(C0_CLUTTER_SPAN)) \
	  --blocked-y1 $(word 2,$(C0_CLUTTER_SPAN)) --table $(C0_OWN_BUILD)/pins.txt

# The comparison must pass A0, A1 and B0, and a copy of A0 on a 3,120 x 1,560 um outline with the
# west and east pins re-spaced in their order, and fail on each copy below with one fault put in.
C0_PINS_CASE = $(BUILD)/c0_pins_case
# a clutter store in the middle of the channel, clear of the scaled copy's east pins (y 400 to 479
# and 1,079 to 1,160)
C0_PINS_TEST_SPAN = --blocked-y0 602.4 --blocked-y1 958.8
C0_PINS_FAILS := moved_edge swapped north_x layer direction renamed clutter south corner inside \
  outside no_shape unknown_line bad_number

.PHONY: $(addprefix c0-pins-fail-,$(C0_PINS_FAILS))

c0-pins-case: c0-pins-pass $(addprefix c0-pins-fail-,$(C0_PINS_FAILS))
	@echo "C0 PIN MAP CASES PASS: 4 passing, $(words $(C0_PINS_FAILS)) failing as expected"

c0-pins-pass: $(C0_PINS_CASE)/scaled.lef
	$(C0_PIN_MAP) --lef views/a0/lpc.lef --table $(C0_PINS_CASE)/a0.txt
	$(C0_PIN_MAP) --lef views/b0/lpc.lef --table $(C0_PINS_CASE)/b0.txt
	$(C0_PIN_MAP) --lef views/a1/lpc.lef --table $(C0_PINS_CASE)/a1.txt
	$(C0_PIN_MAP) --lef $< $(C0_PINS_TEST_SPAN) --table $(C0_PINS_CASE)/scaled.txt

# North pins keep their x and move with the north edge. West and east pins are mapped linearly
# from A0's span on their edge onto the span given, which keeps their order but not their pitch.
# Supply pins and obstructions are clipped to the new outline.
define C0_PINS_SCALE
import sys

source = sys.argv[1]
width, height, west_low, west_high, east_low, east_high = (float(word) for word in sys.argv[2:])
lines = open(source).read().splitlines()
old_width, old_height = next((float(line.split()[1]), float(line.split()[3]))
                             for line in lines if line.split()[:1] == ["SIZE"])


def rectangles():
    pin = use = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use = words[1], "SIGNAL"
        elif words[:1] == ["USE"] and pin:
            use = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif words[:1] == ["RECT"]:
            yield index, pin is not None and use == "SIGNAL", [float(word) for word in words[1:5]]


def edge(box):
    if box[0] == 0:
        return "west"
    if box[2] == old_width:
        return "east"
    if box[3] == old_height:
        return "north"
    sys.exit(f"scaled pin map: a signal pin at {box} is on no edge")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


centres = {"west": [], "east": []}
for index, signal, box in rectangles():
    if signal and edge(box) in centres:
        centres[edge(box)].append((box[1] + box[3]) / 2)
spans = {"west": (west_low, west_high), "east": (east_low, east_high)}

for index, signal, (x1, y1, x2, y2) in list(rectangles()):
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    if signal and edge((x1, y1, x2, y2)) == "north":
        y1, y2 = y1 + height - old_height, height
    elif signal:
        side = edge((x1, y1, x2, y2))
        low, high = min(centres[side]), max(centres[side])
        new_low, new_high = spans[side]
        centre = round(new_low + ((y1 + y2) / 2 - low) * (new_high - new_low) / (high - low), 2)
        y1, y2 = centre - (y2 - y1) / 2, centre + (y2 - y1) / 2
        if side == "east":
            x1, x2 = width - (x2 - x1), width
    else:
        x1, y1, x2, y2 = max(x1, 0), max(y1, 0), min(x2, width), min(y2, height)
        if x1 >= x2 or y1 >= y2:
            lines[index] = None
            continue
    lines[index] = f"{indent}RECT  {number(x1)} {number(y1)} {number(x2)} {number(y2)} ;"

for line in lines:
    if line is None:
        continue
    if line.startswith("#"):
        line = f"# lpc pin-map case, A0's abstract on a {number(width)} x {number(height)} um outline"
    elif line.split()[:1] == ["SIZE"]:
        line = f"  SIZE {number(width)} BY {number(height)} ;"
    print(line)
endef

$(C0_PINS_CASE)/scaled.lef: export C0_PINS_SCALE_PROGRAM = $(C0_PINS_SCALE)
$(C0_PINS_CASE)/scaled.lef: views/a0/lpc.lef scripts/c0_pins.mk
	mkdir -p $(C0_PINS_CASE)
	python3 -c "$$C0_PINS_SCALE_PROGRAM" $< 3120 1560 170 1150 400 1160 > $@
	grep -qx '  SIZE 3120 BY 1560 ;' $@

# Each failing case is the scaled copy edited by C0_PINS_EDIT_<case>. Its log must contain
# C0_PINS_WANT_<case> and end in a failure with C0_PINS_COUNT_<case> differences, one unless given.
C0_PINS_EDIT_moved_edge = /^  PIN rst_n$$/,/^  END rst_n$$/s/RECT  0 \([^ ]*\) 0.72 /RECT  3119.28 \1 3120 /
C0_PINS_WANT_moved_edge = pin rst_n: east edge, west in the reference

C0_PINS_EDIT_swapped = s/^\(  \(PIN\|END\) s_loc_tdata\)\[19\]$$/\1[swap]/; \
  s/^\(  \(PIN\|END\) s_loc_tdata\)\[9\]$$/\1[19]/; s/^\(  \(PIN\|END\) s_loc_tdata\)\[swap\]$$/\1[9]/
C0_PINS_WANT_swapped = west edge order: s_loc_tdata[9] at y 170 is below s_loc_tdata[19] at 172.4, above it in the reference

C0_PINS_EDIT_north_x = /^  PIN clk$$/,/^  END clk$$/s/RECT  1646.25 \([^ ]*\) 1646.55 /RECT  1646.73 \1 1647.03 /
C0_PINS_WANT_north_x = pin clk: x 1646.88, 1646.4 in the reference

C0_PINS_EDIT_layer = /^  PIN s_rem_tvalid$$/,/^  END s_rem_tvalid$$/s/LAYER Metal3 ;/LAYER Metal4 ;/
C0_PINS_WANT_layer = pin s_rem_tvalid: Metal4, Metal3 in the reference

C0_PINS_EDIT_direction = /^  PIN m_dump_tready$$/,/^  END m_dump_tready$$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
C0_PINS_WANT_direction = pin m_dump_tready: OUTPUT SIGNAL, INPUT SIGNAL in the reference

C0_PINS_EDIT_renamed = s/^\(  \(PIN\|END\) scan_en\)$$/\1able/
C0_PINS_WANT_renamed = pin scan_enable is new
C0_PINS_COUNT_renamed = 2

C0_PINS_EDIT_clutter = /^  PIN m_dump_tdata\[108\]$$/,/^  END m_dump_tdata\[108\]$$/s/RECT .*/RECT  3119.28 700 3120 700.2 ;/
C0_PINS_WANT_clutter = pin m_dump_tdata[108]: y 700 to 700.2 is in front of the clutter store (y 602.4 to 958.8)

C0_PINS_EDIT_south = /^  PIN scan_in\[4\]$$/,/^  END scan_in\[4\]$$/s/RECT  \([^ ]*\) 1559.28 \([^ ]*\) 1560 /RECT  \1 0 \2 0.72 /
C0_PINS_WANT_south = pin scan_in[4]: on the south edge
C0_PINS_COUNT_south = 2

C0_PINS_EDIT_corner = /^  PIN s_rem_tuser\[2\]$$/,/^  END s_rem_tuser\[2\]$$/s/RECT .*/RECT  0 1559.8 0.72 1560 ;/
C0_PINS_WANT_corner = pin s_rem_tuser[2]: touches the north and west edges

C0_PINS_EDIT_inside = /^  PIN s_loc_tuser\[0\]$$/,/^  END s_loc_tuser\[0\]$$/s/RECT  0 \([^ ]*\) 0.72 /RECT  1 \1 1.72 /
C0_PINS_WANT_inside = pin s_loc_tuser[0]: no shape touches the outline

C0_PINS_EDIT_outside = /^  PIN m_dump_tlast$$/,/^  END m_dump_tlast$$/s/RECT  3119.28 \([^ ]*\) 3120 /RECT  3119.78 \1 3120.5 /
C0_PINS_WANT_outside = pin m_dump_tlast: a Metal3 shape reaches outside the outline

C0_PINS_EDIT_no_shape = /^  PIN s_loc_tvalid$$/,/^  END s_loc_tvalid$$/{/RECT/d}
C0_PINS_WANT_no_shape = pin s_loc_tvalid: no shape

C0_PINS_EDIT_unknown_line = /^  SIZE /a\  PROPERTY revision "C0" ;
C0_PINS_WANT_unknown_line = $(C0_PINS_CASE)/unknown_line.lef:13: cannot parse

C0_PINS_EDIT_bad_number = /^  PIN m_dump_tvalid$$/,/^  END m_dump_tvalid$$/s/RECT  3119.28 /RECT  3119,28 /
C0_PINS_WANT_bad_number = is not a number

$(addprefix c0-pins-fail-,$(C0_PINS_FAILS)): c0-pins-fail-%: $(C0_PINS_CASE)/scaled.lef
	sed '$(C0_PINS_EDIT_$*)' $< > $(C0_PINS_CASE)/$*.lef
	! cmp -s $< $(C0_PINS_CASE)/$*.lef
	if $(C0_PIN_MAP) --lef $(C0_PINS_CASE)/$*.lef $(C0_PINS_TEST_SPAN) --table $(C0_PINS_CASE)/$*.txt \
	  > $(C0_PINS_CASE)/$*.log; then echo "the pin-map comparison passed the case $*"; exit 1; fi
	cat $(C0_PINS_CASE)/$*.log
	grep -qF -- '$(C0_PINS_WANT_$*)' $(C0_PINS_CASE)/$*.log
	tail -n 1 $(C0_PINS_CASE)/$*.log | grep -qEx 'PIN MAP FAIL: $(or $(C0_PINS_COUNT_$*),1) differences?'
