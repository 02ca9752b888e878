# The first endpoint line of a session result loses its slack column, which the report must refuse.
0,/^end\t/s/^\(end\t.*\)\t[-0-9.]*$/\1/
