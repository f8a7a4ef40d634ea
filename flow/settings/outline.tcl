# Block outline

# The cluster is about 3.2 times as wide as it is tall, with four tiles in a row between a west
# region and an east strip, a south channel under the tiles and a thin north margin.
set block_aspect 3.2
set tile_count 4
set west_region_um 40.0
set tile_channel_um 10.0
set east_strip_um 18.0
set south_channel_um 10.0
set north_margin_um 2.0

# Both levels keep 2.16 um between core and die above and below, the first height on both the
# row grid and the M4 track grid. The outer rails then keep their vias, and macros flush with the
# core edge keep their pins on track.
set core_margin_um 2.16
