# counts cut off inside the last snapshot
$d
