# ============================================================================
# routing_layers.py  Signals on M1 to M7 only
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout
import odb

TOP_SIGNAL_LAYER = "M7"

check = layout.Check("routing_layers")
db, block = layout.load(check, sys.argv[1:], count=2)
config = sys.argv[2]
if not os.path.isfile(config):
    check.fail(f"missing input {config}")
tech = db.getTech()
top = tech.findLayer(TOP_SIGNAL_LAYER)
if top is None:
    check.fail(f"no layer {TOP_SIGNAL_LAYER} in the technology")
limit = top.getRoutingLevel()

# Flow setting
setting = layout.make_setting(config, "MAX_ROUTING_LAYER")
layer = tech.findLayer(setting) if setting else None
check.figure("max_routing_layer", setting or "unset", layer is not None and layer.getRoutingLevel() <= limit,
             f"at most {TOP_SIGNAL_LAYER}")

# Signal pins
high_pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > limit:
                high_pins += 1
                print(f"  pin {bterm.getName()} on {box.getTechLayer().getName()}")
check.figure("signal_pins_above_top", high_pins, high_pins == 0, "0")

# Signal and clock wires, and global-route guides where present
routed = 0
high_wires = 0
high_guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        if guide.getLayer().getRoutingLevel() > limit:
            high_guides += 1
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    high = False
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        else:
            layer = decoder.getLayer()
        high = high or (layer is not None and layer.getRoutingLevel() > limit)
    if high:
        high_wires += 1
        if high_wires <= 10:
            print(f"  net {net.getName()} is routed above {TOP_SIGNAL_LAYER}")
check.figure("routed_signal_nets", routed, None)
check.figure("signal_nets_above_top", high_wires, high_wires == 0, "0")
check.figure("route_guides_above_top", high_guides, high_guides == 0, "0")
check.finish()
