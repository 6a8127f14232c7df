#!/bin/bash
# ============================================================================
# restore_mtimes.sh: tracked files take the time of their last commit
# ============================================================================

# A fresh checkout dates every file now, so make would rebuild every stage
# of a build folder that survived it. With each file dated by its last
# commit, a stage runs again only where a commit changed its inputs after
# it was built. Files with uncommitted changes keep their own time.
set -euo pipefail
cd "$(git rev-parse --show-toplevel)"

changed=$(git status --porcelain | awk '{print $NF}')
count=0
while IFS= read -r file; do
    if grep -qxF "$file" <<< "$changed"; then
        continue
    fi
    stamp=$(git log -1 --format=%ct -- "$file")
    touch -d "@$stamp" "$file"
    count=$((count + 1))
done < <(git ls-files)
echo "restore_mtimes: $count files dated by their last commit"
