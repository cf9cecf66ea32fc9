# Fifth error-count RAM in the core
# Expected miss: utilisation_pct: .* above 56

set core [$block getCoreArea]
set ram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_64x256] extra_ram]
$ram setLocation [$core xMin] [$core yMin]
$ram setPlacementStatus FIRM
