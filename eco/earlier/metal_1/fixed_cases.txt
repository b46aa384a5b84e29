# ============================================================================
# fixed_cases.txt
# Cases of metal revision 1 that fail on release 1.3
# ============================================================================
# case          what it shows
contention_3    out-of-range samples before the first strobe and after the end are not counted
contention_4    a replay past N epochs: DROPS counts the closing sample lost at a full queue only
contention_5    a partition idle past eight epochs sets no missed step
contention_6    the missed step shows once a sample takes the overflowed count, not before
registers_1     REVISION reads 0x0001_0301
abort_1         samples after ABORT in RUN are not counted
abort_6         samples in IDLE and LOAD are not counted
abort_7         ABORT in LOAD during a stream counts nothing
finish_3        the strobe after the end is not counted
finish_9        samples before START, in LOAD and in ARMED are not counted
reset_core_1    REVISION after the reset, samples after the release not counted
reset_core_2    REVISION after the reset
reset_reg_1     REVISION after each register port reset
reset_both_1    REVISION after the resets, samples after the release not counted
reset_both_2    REVISION after the resets
