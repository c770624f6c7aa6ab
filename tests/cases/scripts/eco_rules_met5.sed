# a deck that raises met5 too: the first fringe entry of each met5 table gains a digit
/^Metal 6 /,/^END DIST/s/^\(1\.6 [^ ]* [0-9.]*\)/\19/
