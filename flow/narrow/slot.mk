# release 3.0: the next chip's slot, 27.54 um narrower than release 2.0's at the same height. The core
# holds the frozen netlist's cells and the macros at 68% (run r42), and the west zone is only a halo
# beside the table macros, since the header pins enter the central band
CORE_SIZE = 283.392 194.4
ZONE_WIDTHS = 1.08 16.16
PIN_PLACES = flow/narrow/pin_places.txt
FLOORPLAN_TARGETS = flow/narrow/targets.toml
OTHER_SLOT_TARGETS = flow/targets.toml
SIGNOFF_CONFIG = signoff/lemur_rpd_narrow.toml
POWER_SOURCES = signoff/power_sources_narrow.toml
README_PICTURE = doc/layout_narrow.png
DOC_CONGESTION = doc/congestion_narrow.png

