# the grade's price of speed in every repair
# At the default price the placed repair stopped 55 ps short of 909 ps with most of the rows free, since each
# further step cost more area than it gained. Area counts for little in this outline, so speed is priced higher,
# and the ends within reach are closed where a few cannot meet.
set_opt_config -area_per_period 30 -close_reachable 1
