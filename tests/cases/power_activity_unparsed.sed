# a global activity among the entries, which the estimate must not take for an entry
3a\
set_power_activity -global -activity 0.1 -duty 0.5
