"""AES-128 encryption (FIPS 197)."""


def _xtime(a):
    a <<= 1
    return (a ^ 0x11B) if a & 0x100 else a


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _sbox():
    # multiplicative inverse in GF(2^8), then the affine map of FIPS 197, section 5.1.1
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _multiply(a, b) == 1:
                inverse[a] = b
                break
    table = []
    for a in range(256):
        b = inverse[a]
        value = 0x63
        for shift in range(5):
            value ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        table.append(value)
    return table


SBOX = _sbox()


def expand_key(key):
    """Eleven round keys of 16 bytes from a 16-byte key."""
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        word = list(words[i - 1])
        if i % 4 == 0:
            word = [SBOX[b] for b in word[1:] + word[:1]]
            word[0] ^= rcon
            rcon = _xtime(rcon)
        words.append([a ^ b for a, b in zip(words[i - 4], word)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _shift_rows(state):
    # state byte 4c + r is row r, column c
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def _mix_columns(state):
    out = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        for r in range(4):
            out.append(_multiply(a[r], 2) ^ _multiply(a[(r + 1) % 4], 3) ^ a[(r + 2) % 4] ^ a[(r + 3) % 4])
    return out


def encrypt_block(key, block):
    """Encrypt 16 bytes under a 16-byte key."""
    round_keys = expand_key(key)
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_index in range(1, 11):
        state = _shift_rows([SBOX[b] for b in state])
        if round_index < 10:
            state = _mix_columns(state)
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return bytes(state)


def encrypt(key, block):
    """Integer form: 128-bit key and block, byte 0 in bits 127:120."""
    result = encrypt_block(key.to_bytes(16, "big"), block.to_bytes(16, "big"))
    return int.from_bytes(result, "big")
