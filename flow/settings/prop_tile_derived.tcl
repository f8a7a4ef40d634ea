# prop_tile variants that hold no outline, on top of flow/settings/prop_tile.tcl

# Derive the core from the synthesized area
# Only the two products keep the core of their RTL freeze. The tile at another number of
# mechanisms, which CI builds and make floorplan-mechanisms draws, takes 54% of its own synthesis.
unset -nocomplain outline_core_area_um2
