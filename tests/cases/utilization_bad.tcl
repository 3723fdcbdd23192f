# a floorplan for a denser start: the core is cut to its southern three quarters
set block [ord::get_db_block]
set core [$block getCoreArea]
set rect [odb::Rect]
$rect init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * 3 / 4}]
$block setCoreArea $rect
