# ============================================================================
# outline.mk                 square outline's build folder
# ============================================================================

# Build folder and sign-off configurations are named after this
OUTLINE_DESIGN := ofu_sq
