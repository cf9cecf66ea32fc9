# The top's final database with every net's routes and guides removed
# Expected failure: unrouted

import subprocess
import sys
from pathlib import Path

database = Path(sys.argv[1]) / "top" / "layout" / "final.odb"
if not database.is_symlink():
    sys.exit(f"{database} is no link into a run, refusing to replace it")
source = database.resolve()
stripped = database.with_name("final.stripped.odb")
script = database.with_name("strip_routes.tcl")

# Write the copy beside the link, then replace the link, so that the real
# database is never written
script.write_text(f"""read_db {{{source}}}
set count 0
foreach net [[ord::get_db_block] getNets] {{
  if {{ [$net getWire] ne "NULL" }} {{
    odb::dbWire_destroy [$net getWire]
    incr count
  }}
  $net clearGuides
}}
puts "removed the routes of $count nets and every guide"
write_db {{{stripped}}}
""")
subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)], check=True)
database.unlink()
stripped.rename(database)
print(f"wrote {database} from {source} without routes or guides")
