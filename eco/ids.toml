# ID fields set by the metal straps, for each configuration that has them. IDCODE bit 0 and the
# part number, and the upper three bytes of the APB ID register, stay in the RTL.

[sorrento_str_spare]
version = 0x1
manufacturer = 0x000
revision = 0x31

[sorrento_str_metal]
version = 0x2
manufacturer = 0x000
revision = 0x32
