# Macro list that still names the withdrawn 256x256 shape
MACRO_NAMES = fakeram7_256x256 fakeram7_128x64
MACRO_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
MACRO_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
