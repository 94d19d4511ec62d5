# Stages after the tree see both corners: setup at the slow one, hold at the fast one.
proc load_stage_corners {stage} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $::build/$stage/$stage.odb
}
