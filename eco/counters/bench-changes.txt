registers, unmapped addresses: before, random addresses outside the 1.2 map, 0x010 to 0x017 among them, read 0; now random addresses outside the 1.3 map read 0, and each free word beside the counters (0x00C, 0x018, 0x01C) is written and read back as 0.
registers, random writes with lane enables: before, a write to 0x010 to 0x017 was ignored and a read there returned 0; now the write sets LOOKUP_COUNT or HIT_COUNT by lane and the read returns the counter from the model.
registers, counters: before, no check; now 24 lane writes and reads of the counters, and 8 writes and reads of one counter on the same edge, which return the value from before the write.
random, reads of random addresses from 0x000 to 0x0FF: before, 0x010 to 0x017 read 0; now they return the counter from the model.
every test, reads of all registers (after the resets at the start of each run, and after the resets in registers, core_reset, host_reset and both_resets): before, the 1.2 registers; now also LOOKUP_COUNT and HIT_COUNT against the model.
workload: before, no register read after the traffic; now both counters are read at the end and compared with the model and with the results and hits that the bench saw.
bench runs: before, random with seeds 10 and 11; now random with seed 10 and counters (every new test in one run) with seed 23, since sign-off takes at most 12 bench runs
