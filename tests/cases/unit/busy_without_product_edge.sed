# An edge in the product stage no longer counts as activity, so a marker behind it can be taken too early.
/| (product_kind == TOKEN_EDGE)$/d
