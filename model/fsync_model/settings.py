from dataclasses import dataclass


@dataclass(frozen=True)
class Settings:
    threshold: int = 16
    margin: int = 8
    confirm_limit: int = 64
    loss_threshold: int = 8
    loss_count: int = 4
