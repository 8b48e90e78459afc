#!/usr/bin/env python3
"""Read-back of the hand-off LEF in KLayout against the GDS: outline, pins, supply straps and metal."""
import argparse
import collections
import os
import sys

import klayout.db as db

SIGNAL_LAYERS = ["M4", "M5"]
SUPPLY_LAYERS = ["M8", "M9"]


def layer_index(layout, name, kind):
    """Index of a layer of the kit's map, by name and kind (drawing, PIN or LABEL)."""
    number = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}[name]
    datatype = {"drawing": 0, "PIN": 251, "LABEL": 2, "OBS": 3}[kind]
    return layout.layer(number, datatype)


def labels(cell, layer):
    found = collections.defaultdict(list)
    for shape in cell.shapes(layer).each():
        if shape.is_text():
            found[shape.text_string].append(shape.text.trans.disp)
    return found


def pin_shapes(cell, layer):
    """Pin shapes by the pin name that the LEF reader attaches."""
    found = collections.defaultdict(db.Region)
    for shape in cell.shapes(layer).each():
        if not shape.is_text() and shape.property(1) is not None:
            found[shape.property(1)].insert(shape.polygon)
    return found


def point_region(point):
    return db.Region(db.Box(point, point).enlarged(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", default="perentie_psa")
    arguments = parser.parse_args()
    faults = []

    # GDS, then the LEF on the kit's layers in the same unit, each pin shape with its name
    gds = db.Layout()
    gds.read(arguments.gds)
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(arguments.tech_lef)]
    config.produce_obstructions = True
    config.pin_property_name = 1
    config.dbu = gds.dbu
    lef = db.Layout()
    lef.read(arguments.lef, options)
    lef_cell = lef.cell(arguments.top)
    gds_cell = gds.cell(arguments.top)
    if lef_cell is None or gds_cell is None:
        print(f"FAIL no cell {arguments.top} in the {'LEF' if lef_cell is None else 'GDS'}")
        return 1

    # Outline
    lef_outline = lef_cell.dbbox_per_layer(lef.layer(235, 0))
    gds_outline = gds_cell.dbbox_per_layer(gds.layer(235, 0))
    if lef_outline.empty() or lef_outline != gds_outline or gds_cell.dbbox() != gds_outline:
        faults.append(f"outline {lef_outline} in the LEF, die {gds_outline} and extent {gds_cell.dbbox()} in the GDS")
    print(f"gds check: outline {lef_outline.width():.3f} x {lef_outline.height():.3f} um in the LEF, "
          f"{gds_outline.width():.3f} x {gds_outline.height():.3f} um in the GDS")

    # Signal pins
    # Each LEF pin lies inside a GDS pin shape of the same layer that carries its name.
    matched = 0
    pins = 0
    for name in SIGNAL_LAYERS:
        lef_pins = pin_shapes(lef_cell, layer_index(lef, name, "PIN"))
        gds_labels = labels(gds_cell, layer_index(gds, name, "LABEL"))
        gds_pins = db.Region(gds_cell.shapes(layer_index(gds, name, "PIN")))
        for pin_name in sorted(set(gds_labels) - set(lef_pins)):
            faults.append(f"GDS pin {pin_name} on {name} is not in the LEF")
        for pin_name, shape in sorted(lef_pins.items()):
            pins += 1
            holder = gds_pins.interacting(shape)
            if holder.is_empty() or not (shape - holder).is_empty():
                faults.append(f"LEF pin {pin_name} at {shape.bbox()} is not inside a GDS pin shape on {name}")
            elif not any(holder.interacting(point_region(point)).count() for point in gds_labels.get(pin_name, [])):
                faults.append(f"LEF pin {pin_name} lies in a GDS pin shape that is not labelled {pin_name}")
            else:
                matched += 1
    print(f"gds check: {matched} of {pins} LEF signal pins inside the GDS pin shape of the same name")

    # Supply pins
    # The LEF straps lie on drawn GDS metal, and every GDS supply pin and label lies
    # on a LEF strap, the label on one of its own net.
    for name in SUPPLY_LAYERS:
        nets = pin_shapes(lef_cell, layer_index(lef, name, "PIN"))
        if set(nets) != {"VDD", "VSS"}:
            faults.append(f"the LEF's supply pins on {name} are {sorted(nets)}")
            continue
        straps = nets["VDD"] + nets["VSS"]
        metal = db.Region(gds_cell.shapes(layer_index(gds, name, "drawing")))
        off_metal = straps - metal
        if not off_metal.is_empty():
            faults.append(f"{off_metal.count()} LEF supply shapes on {name} leave the GDS metal, "
                          f"first at {off_metal.bbox()}")
        gds_pins = db.Region(gds_cell.shapes(layer_index(gds, name, "PIN")))
        outside = gds_pins - straps
        if not outside.is_empty():
            faults.append(f"{outside.count()} GDS supply pins on {name} are outside the LEF straps, "
                          f"first at {outside.bbox()}")
        for net, points in labels(gds_cell, layer_index(gds, name, "LABEL")).items():
            if net not in nets or not any(nets[net].interacting(point_region(point)).count() for point in points):
                faults.append(f"GDS label {net} on {name} is not on a LEF strap of {net}")
        print(f"gds check: {straps.count()} LEF supply shapes on {name} lie on GDS metal, "
              f"and the {gds_pins.count()} GDS supply pins inside them")

    # Metal against the obstructions
    # All GDS metal on M4 to M9 lies in the LEF's obstructions or pins of its layer,
    # so no block metal stands in an opening or in an M7 band.
    for name in ["M4", "M5", "M6", "M7", "M8", "M9"]:
        metal = db.Region(gds_cell.begin_shapes_rec(layer_index(gds, name, "drawing")))
        cover = db.Region(lef_cell.shapes(layer_index(lef, name, "OBS"))) + \
            db.Region(lef_cell.shapes(layer_index(lef, name, "PIN")))
        bare = metal - cover
        if not bare.is_empty():
            faults.append(f"{bare.count()} pieces of GDS metal on {name} are outside the LEF's obstructions and pins, "
                          f"first at {bare.bbox()}")
        else:
            print(f"gds check: GDS metal on {name} ({metal.count()} shapes) lies within the LEF's obstructions and pins")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"gds check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
