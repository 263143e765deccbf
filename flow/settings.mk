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
# blocker cells on the free slice sites of the closed shell regions during
# placement of the locked runs (flow/closed_blockers.py)
BLOCK_CLOSED_golden := 1
BLOCK_CLOSED_a := 1
BLOCK_CLOSED_b := 1
# each drain port's frame buffers bound next to its transmit MAC
DRAIN_BUFFERS_golden := 0
DRAIN_BUFFERS_a := 1
DRAIN_BUFFERS_b := 1
# variant B's multipliers bound in the multiplier row nearest each
# partition's RAMs
MULTIPLIER_BIND_golden := 0
MULTIPLIER_BIND_a := 0
MULTIPLIER_BIND_b := 1
# router of each image's release runs; router2 has not converged on a
# full-size image
ROUTER_golden := router1
ROUTER_a := router1
ROUTER_b := router1
SEED := 1
# sdram_clk bar of the golden image, 5% above the clock for the shell paths
# that the variants inherit; the higher of 125 MHz x 1.05 = 131.25 MHz and
# the 131.41 MHz (7.61 ns) stated for that margin
GOLDEN_SDRAM_MHZ := 131.41
EXTRA_SEEDS := 2 3 4
# wall time of the placement and of the routing of one release run, after
# which each fails
RELEASE_TIME_LIMIT := 330m

# flash: variant A at 0, the golden fallback and variant B in 4 MB slots above it
FLASH_MBIT := 128
GOLDEN_ADDRESS := 0x400000
VARIANT_B_ADDRESS := 0x800000
