# AXI DECODES
read_grant      R.equals('u_axi.state', 0, 3, 2)
id_word         R.equals('u_axi.request_addr', 2, 11, 0)
ctrl_word       R.equals('u_axi.request_addr', 2, 11, 1)
status_word     R.equals('u_axi.request_addr', 2, 11, 2)
local           R.equals('u_axi.request_addr', 12, 17, 0)

# CORE RESET
core_stage1     R.bit('u_core_reset.stage1')
core_stage2     R.bit('u_core_reset.stage2')
