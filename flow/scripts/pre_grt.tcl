# The whole global route stage (pin access, global route, the repairs of post_grt.tcl
# and their incremental route) runs on one thread. With seven, pin access numbered
# instances' access patterns in the order its threads finished, so two builds of the
# same inputs wrote 5_1_grt.odb files that differed in those indices only (run 22).
set_thread_count 1
