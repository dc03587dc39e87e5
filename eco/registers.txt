# Registers whose next state the RTL patch changes, as regular expressions. New registers are found by name.
u_config_regs\.access_error\$.*
u_config_regs\.rsp_rdata\[([0-9]|10)\]\$.*
