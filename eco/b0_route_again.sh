#!/bin/sh
# Second B0 routing

# Route again with the held nets that the check released, then check once more
release=$BUILD_DIR/objects/b0_release.tcl
if [ ! -f "$release" ]; then
  echo "FAIL: $release is missing, so the check of the first routing did not finish"
  exit 1
fi
if grep -q '^set release {}$' "$release"; then
  echo "The check of the first routing released no held net, so the first routing stands"
  exit 0
fi
echo "Routing again with the held nets in $release"
openroad -no_init -no_splash -exit eco/b0_route.tcl || exit 1
B0_CHECK_FINAL=1 openroad -no_init -no_splash -exit eco/b0_check.tcl
