#!/bin/sh
# Later B0 routing rounds

# Route again the nets of each fault that the check found, at most three times, then check once more
# On the tile of the mended RTL the faults with held nets fell from 5 to 4 to 1 in three rounds,
# and the last was a corner between two signal nets, which a fourth round can route again.
release=$BUILD_DIR/objects/b0_release.tcl
for round in 2 3 4; do
  if [ ! -f "$release" ]; then
    echo "FAIL: $release is missing, so the check of the last routing did not finish"
    exit 1
  fi
  if grep -q '^set release {}$' "$release"; then
    echo "The check named no net after round $((round - 1)), so that routing stands"
    exit 0
  fi
  echo "Round $round: routing again the nets named in $release"
  openroad -no_init -no_splash -exit eco/b0_route.tcl || exit 1
  if [ $round = 4 ]; then
    B0_CHECK_FINAL=1 openroad -no_init -no_splash -exit eco/b0_check.tcl || exit 1
  else
    openroad -no_init -no_splash -exit eco/b0_check.tcl || exit 1
  fi
done
