set top denc_engine
set clock_period 937
set vt_flavors {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set macro_masters {fakeram7_128x64}
set hard_blocks {}
set max_slvt_share 0.35
