# Leave the first used spare flop out of the list
0,/_flop_/{/_flop_/d}
