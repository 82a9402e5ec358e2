import os
import re

import pya

definition = os.environ["DEF"]
report = os.environ["REPORT"]
image = os.environ["IMAGE"]

# OUTLINE AND MACROS
# Only the die, the SRAMs and the crowded gcells are drawn, in microns.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [layout.layer(10 + level, 0) for level in range(4)]

with open(definition) as text:
    content = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]
scale = 1000 / units
top.shapes(die_layer).insert(pya.Box(*[round(value * scale) for value in die]))
macro_size = (16720, 84000)
for match in re.finditer(r"- \S+ fakeram_256x128 .*?\( (-?\d+) (-?\d+) \) (\w+)", content):
    x, y = (round(int(value) * scale) for value in match.groups()[:2])
    top.shapes(macro_layer).insert(pya.Box(x, y, x + macro_size[0], y + macro_size[1]))

# CROWDED GCELLS
# Usage over the adjusted capacity, in tracks: 1, 2, 3 and 4 or more.
count = 0
with open(report) as text:
    overflow = 0
    for line in text:
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            box = [round(float(value) * 1000) for value in found.groups()]
            # bloated by 1 um to stay visible at the picture's scale
            top.shapes(levels[min(max(overflow, 1), 4) - 1]).insert(pya.Box(*box).enlarged(1000, 1000))
            count += 1
print(f"{count} crowded gcells")

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()
colors = {die_layer: 0x000000, macro_layer: 0x9db8d9, levels[0]: 0xf2c14e, levels[1]: 0xf08a24,
          levels[2]: 0xd9381e, levels[3]: 0x7a0019}
view.clear_layers()
for layer, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if layer != die_layer else 1
    properties.width = 2 if layer == die_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 600, 880)
print(f"wrote {image}")
