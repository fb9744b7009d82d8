# ------------------------------------------------------------------
# picture.py
# Layout picture of a placed rlm DEF
# ------------------------------------------------------------------
# klayout -zz -rd def=DEF -rd png=PNG -r flow/picture.py

import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
          "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x16_c2_bm_bist"]
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, name + ".lef") for name in macros]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.read_lef_with_def = False

def_path = globals().get("def")
png_path = globals().get("png")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()

# Cell and macro outlines, blockages, and the TopMetal1 supply straps
layout = view.cellview(index).layout()
shown = ("OUTLINE", "PLACEMENT_BLK", "TopMetal1")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    properties.visible = any(name.startswith(prefix) for prefix in shown)
    node.next()
view.zoom_fit()
view.save_image(png_path, 900, 720)
