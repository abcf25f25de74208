/^    - _00001_ /,/;$/s/+ ROUTED Metal2 ( \([0-9]*\)0 /+ ROUTED Metal2 ( \15 /
