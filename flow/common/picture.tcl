# Layout picture of a database, run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit picture.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl

set_thread_count 4
read_db $::env(PICTURE_DB)
save_layout_picture $::env(PICTURE_PNG) 1000

