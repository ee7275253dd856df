#!/bin/bash
# Runs one test of the boot chain on the bench in BOOT_BENCH. The install
# saves its flash files into BOOT_FLASH_DIR, and each golden test loads the
# file named after it.
test=${1#+test=}
case "$test" in
  top_upgrade_install) exec "$BOOT_BENCH" "$@" +flash_save="$BOOT_FLASH_DIR/" ;;
  top_golden_after_*)  exec "$BOOT_BENCH" "$@" +flash_load="$BOOT_FLASH_DIR/${test#top_golden_after_}.hex" ;;
  *)                   exec "$BOOT_BENCH" "$@" ;;
esac
