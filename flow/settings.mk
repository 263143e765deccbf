# device
DEVICE_FLAGS := --85k --package CABGA756 --speed 8

# synthesis
SYNTH_FLAGS := -nowidelut

# place and route: the static placer for every image, the golden image in
# the shell regions and the others with the shell bound to the golden sites
PLACER := static
LOCKED_PLACER := static
LOCKED_PLACER_FLAGS :=
# shell regions closed to the core in the locked runs; B opens the SDRAM
# region, because at 83% of the remaining sites its core routed about three
# times slower than A
CORE_CLOSED_golden := shell_mac shell_sdram
CORE_CLOSED_a := shell_mac shell_sdram
CORE_CLOSED_b := shell_mac
# shell regions whose free sites the drain ports may also take
DRAIN_OPEN_golden :=
DRAIN_OPEN_a := shell_mac
DRAIN_OPEN_b := shell_mac
SEED := 1
EXTRA_SEEDS := 2 3 4

# flash: variant A at 0, the golden fallback and variant B in 4 MB slots above it
FLASH_MBIT := 128
GOLDEN_ADDRESS := 0x400000
VARIANT_B_ADDRESS := 0x800000
