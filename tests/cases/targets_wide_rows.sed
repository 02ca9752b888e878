# Every row made about twice as long, so that the core doubles and the cells fill half as much of it.
s/^\(ROW [^ ]* [^ ]* -*[0-9]* -*[0-9]* [A-Z]* DO \)[0-9]* /\118000 /
