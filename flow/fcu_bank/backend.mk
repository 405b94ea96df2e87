# fcu_bank settings after placement

# The top reads the bank's views from the routed and extracted bank.
VIEW_STAGE = 6_final

# Hold inside a bank reads 4 to 6 ps worse in flat timing across the top than in the bank's
# own sign-off, and the bank's first sign-off kept +3.9 ps at FF from the 10 ps margin (R07),
# so the bank repairs hold with 5 ps more.
HOLD_MARGIN = 15
