# Each stage leaves a database, and a DEF for the tools that can't read it.

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}
