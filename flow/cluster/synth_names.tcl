# Register names for the RTL comparison
# State machines keep the RTL's encoding, and arrays of registers are mapped to flops here, one word at a
# time, before later passes can merge the words of an array into one wide word. Recoded and merged, the AXI
# state bits, the scheduler's per-tile counters and every register that read them could not be paired with
# the RTL (run E2, 471 registers).
setattr -set fsm_encoding {"none"} w:*
yosys proc
memory_collect
memory_map
