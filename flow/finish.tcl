source flow/settings.tcl
# FINISH_FROM names the ECO's database, and the base revision finishes its repaired one.
read_db [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "$build/repair.odb"}]
set block [ord::get_db_block]

# FINAL DATABASE
write_db $build/final.odb
write_def $build/final.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match "sg13g2_fill_*" [$master getName]] || [string match "sg13g2_decap_*" [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $build/final.v

# STREAM
# KLayout reads the DEF with the kit's layer map, empties every placed master and fills it
# again from the cells' and macros' GDS. A master that stays empty fails the run.
set used {}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
}
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend gds $kit/sg13g2_sram/gds/$master.gds
}
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

set stream {
import sys
import klayout.db as db

def_file, gds_file, top_name, layer_map, lefs, gds_files, masters = sys.argv[1:]
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {def_file}")

placed = set(masters.split())
for cell in layout.each_cell():
    if cell.name in placed:
        cell.clear()
for path in gds_files.split():
    layout.read(path)

empty = sorted(name for name in placed if layout.cell(name) is None or layout.cell(name).bbox().empty())
if empty:
    sys.exit("stream: no GDS for " + " ".join(empty))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result.write(gds_file)
print(f"stream: {gds_file}, {len(placed)} masters merged")
}
exec $::env(PYTHON_EXE) - $build/final.def $build/final.gds [$block getName] $layer_map \
    [join $lefs] [join $gds] [join [dict keys $used]] << $stream >@ stdout 2>@ stderr
