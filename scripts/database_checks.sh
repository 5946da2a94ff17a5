# sourced by the scripts that read a routed database, after they set check_name

fail() {
    echo "$1"
    echo "$check_name: FAIL"
    exit 1
}

# openroad, the kit and the database
check_database() {
    command -v openroad > /dev/null || fail "openroad is not installed"
    [ -n "$FLOW_HOME" ] && [ -n "$PDK_ROOT" ] || fail "FLOW_HOME and PDK_ROOT must be set"
    [ -f "$1" ] || fail "$1 does not exist"
}
