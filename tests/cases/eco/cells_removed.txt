# cells_removed.txt : removed cells of a small patch, for the except list self-test
_00001_
_00002_
rebuffer3
