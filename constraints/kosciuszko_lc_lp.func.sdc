source constraints/kosciuszko_b.func.sdc

# LOW-POWER GRADE, FUNCTIONAL MODE
# A0's functional mode at 118 MHz. The enables of the clock gates are timed at each gate's latch by
# the library's setup and hold checks on GATE and SCE, against the gate's own clock pin, and no
# exception here reaches them. Their sources are the crossbar's hit terms, the skid buffers' input
# handshakes and the existing gates' load terms, all in clk.
